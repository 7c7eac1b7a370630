# Block transaction model

from alf import (CLASS_COUNT, MalformedAps, alf_bank_image, chroma_alternative, cross_filter, decode_alf_aps,
                 field, fixed_class_word, header_fields)
from encoders import KIND_ALF, KIND_LMCS, KIND_RECORD
from lmcs import decode_lmcs_aps, scale_residual

ALF_IDENTIFIERS = 8
LMCS_IDENTIFIERS = 4
CTB_WORDS = 30
MAXIMUM_OWED_DISCARDS = 15

REGISTER_ID = 0x000
REGISTER_CONFIG = 0x004
REGISTER_ERROR = 0x008
REGISTER_ERROR_PIPE = 0x00C
REGISTER_APS_COUNT = 0x010
REGISTER_ALF_CURRENT = 0x014
REGISTER_LMCS_CURRENT = 0x018
REGISTER_PIPE_STATUS = 0x020

ERROR_APS_MALFORMED = 1 << 0
ERROR_RECORD_BAD_PIPE = 1 << 1
ERROR_LMCS_MISSING = 1 << 2

PIPE_ERROR_EARLY_START = 0
PIPE_ERROR_NO_PICTURE = 8
PIPE_ERROR_FETCH_BAD_DESC = 16
PIPE_ERROR_FETCH_MISSING_APS = 24


class Stalled(Exception):
    pass


class StimulusError(Exception):
    pass


class Version:
    def __init__(self, slot, image, content):
        self.slot = slot
        self.image = image
        self.content = content


class Binding:
    def __init__(self, alf, lmcs, lmcs_id, lmcs_enabled, crs_enabled, lmcs_missing):
        self.alf = alf
        self.lmcs = lmcs
        self.lmcs_id = lmcs_id
        self.lmcs_enabled = lmcs_enabled
        self.crs_enabled = crs_enabled
        self.lmcs_missing = lmcs_missing
        self.taken_by_fetch = False
        self.taken_by_table = False


class PictureTable:
    def __init__(self, table, crs_enabled):
        self.table = table
        self.crs_enabled = crs_enabled


class Pipe:
    def __init__(self):
        self.next = None
        self.active_alf = None
        self.ctb_count = 0
        self.shadow = None
        self.owed_discards = 0
        self.active_table = PictureTable(None, 0)
        self.had_legal_start = False
        self.held_scale = None
        self.pictures_started = 0
        self.errors = 0


class Block:
    def __init__(self, pipes=4):
        self.pipe_count = pipes
        self.versions = pipes + 1
        self.reset()

    def reset(self):
        self.slots = {}
        self.current = {}
        for identifier in range(ALF_IDENTIFIERS):
            self.slots[(KIND_ALF, identifier)] = [None] * self.versions
            self.current[(KIND_ALF, identifier)] = None
        for identifier in range(LMCS_IDENTIFIERS):
            self.slots[(KIND_LMCS, identifier)] = [None] * self.versions
            self.current[(KIND_LMCS, identifier)] = None
        self.pipes = [Pipe() for p in range(self.pipe_count)]
        self.errors = 0
        self.committed_count = 0
        self.malformed_count = 0

    # Version manager

    def _held(self, kind, identifier, slot):
        for pipe in self.pipes:
            binding = pipe.next
            if kind == KIND_ALF:
                if binding is not None and not binding.taken_by_fetch:
                    version = binding.alf[identifier]
                    if version is not None and version.slot == slot:
                        return True
                if pipe.active_alf is not None:
                    version = pipe.active_alf[identifier]
                    if version is not None and version.slot == slot:
                        return True
            else:
                if binding is not None and not binding.taken_by_table and binding.lmcs_id == identifier:
                    if binding.lmcs is not None and binding.lmcs.slot == slot:
                        return True
        return False

    def free_slot(self, kind, identifier):
        current = self.current[(kind, identifier)]
        for slot in range(self.versions):
            if slot == current:
                continue
            if self._held(kind, identifier, slot):
                continue
            return slot
        return None

    def _malformed(self):
        self.errors |= ERROR_APS_MALFORMED
        self.malformed_count = (self.malformed_count + 1) & 0xFFFF

    # APS stream, one message at a time

    def aps(self, words):
        kind = field(words[0], 60, 4)
        identifier = field(words[0], 56, 3)

        if kind == KIND_RECORD:
            self._record(words)
        elif kind == KIND_LMCS and identifier >= LMCS_IDENTIFIERS:
            self._malformed()
        elif kind in (KIND_LMCS, KIND_ALF):
            self._parameter_set(kind, identifier, words)
        else:
            self._malformed()
        self._settle()

    def _parameter_set(self, kind, identifier, words):
        slot = self.free_slot(kind, identifier)
        if slot is None:
            raise Stalled(f"no free slot for kind {kind} identifier {identifier}")

        # Decode, derive and write, or abort
        try:
            if kind == KIND_LMCS:
                content = decode_lmcs_aps(words)
                image = content.bank_image()
            else:
                content = decode_alf_aps(words)
                image = alf_bank_image(content)
        except MalformedAps:
            self._malformed()
            return

        # Commit the slot
        self.slots[(kind, identifier)][slot] = Version(slot, image, content)
        self.current[(kind, identifier)] = slot
        self.committed_count = (self.committed_count + 1) & 0xFFFF

    def _current_version(self, kind, identifier):
        slot = self.current[(kind, identifier)]
        if slot is None:
            return None
        return self.slots[(kind, identifier)][slot]

    def _record(self, words):
        if len(words) != 1:
            self._malformed()
            return
        pipe_index = field(words[0], 53, 3)
        lmcs_id = field(words[0], 51, 2)
        lmcs_enabled = field(words[0], 50, 1)
        crs_enabled = field(words[0], 49, 1)
        if pipe_index >= self.pipe_count:
            self.errors |= ERROR_RECORD_BAD_PIPE
            return
        pipe = self.pipes[pipe_index]
        if pipe.next is not None:
            raise Stalled(f"next binding of pipe {pipe_index} is occupied")

        # Bind the current versions
        alf = [self._current_version(KIND_ALF, i) for i in range(ALF_IDENTIFIERS)]
        lmcs = None
        missing = False
        if lmcs_enabled:
            lmcs = self._current_version(KIND_LMCS, lmcs_id)
            if lmcs is None:
                missing = True
                self.errors |= ERROR_LMCS_MISSING
        pipe.next = Binding(alf, lmcs, lmcs_id, lmcs_enabled, crs_enabled, missing)

    # Picture control, as early as it can act
    # An early picture still owns the next binding in its pipe, so that binding's table is discarded unused.

    def _settle(self):
        for pipe in self.pipes:
            binding = pipe.next
            if binding is None:
                continue
            if not binding.taken_by_table and pipe.shadow is None and pipe.owed_discards:
                pipe.owed_discards -= 1
                binding.taken_by_table = True
            if not binding.taken_by_table and pipe.shadow is None:
                table = None
                if binding.lmcs is not None:
                    table = binding.lmcs.content
                pipe.shadow = PictureTable(table, binding.crs_enabled)
                binding.taken_by_table = True
            if binding.taken_by_fetch and binding.taken_by_table:
                pipe.next = None

    def pic_ready(self, pipe_index):
        return self.pipes[pipe_index].shadow is not None

    # Fetch unit, one descriptor

    def descriptor(self, pipe_index, word):
        pipe = self.pipes[pipe_index]
        kind = field(word, 30, 2)

        if kind == 1:
            if pipe.active_alf is not None:
                pipe.errors |= 1 << (PIPE_ERROR_FETCH_BAD_DESC + pipe_index)
                return []
            if pipe.next is None or pipe.next.taken_by_fetch:
                raise Stalled(f"PIC_START of pipe {pipe_index} waits for a picture record")
            pipe.active_alf = pipe.next.alf
            pipe.next.taken_by_fetch = True
            pipe.ctb_count = 0
            self._settle()
            return []

        if kind == 2:
            if pipe.active_alf is None:
                pipe.errors |= 1 << (PIPE_ERROR_FETCH_BAD_DESC + pipe_index)
                return []
            pipe.active_alf = None
            return []

        if kind == 3 or pipe.active_alf is None:
            pipe.errors |= 1 << (PIPE_ERROR_FETCH_BAD_DESC + pipe_index)
            return []

        words = self._ctb_words(pipe, pipe_index, word)
        pipe.ctb_count = (pipe.ctb_count + 1) & 0xFFFF
        return [words]

    def _ctb_words(self, pipe, pipe_index, word):
        words = [0] * CTB_WORDS
        ok = [0] * 5

        def present(identifier, part):
            version = pipe.active_alf[identifier]
            if version is None:
                return None
            header = header_fields(version.image[0])
            if not header[part]:
                return None
            return version, header

        # Luma classes
        if field(word, 29, 1):
            if field(word, 28, 1) == 0:
                filter_set = field(word, 24, 4)
                for c in range(CLASS_COUNT):
                    words[1 + c] = fixed_class_word(filter_set, c)
                ok[0] = 1
            else:
                found = present(field(word, 24, 3), "luma")
                if found is not None:
                    words[1:26] = found[0].image[1:26]
                    ok[0] = 1

        # Chroma alternatives
        chroma_id = field(word, 21, 3)
        for position, (enable_bit, alternative_low) in enumerate(((20, 17), (16, 13))):
            if field(word, enable_bit, 1):
                found = present(chroma_id, "chroma")
                alternative = field(word, alternative_low, 3)
                if found is not None and alternative < found[1]["chroma_count"]:
                    words[26 + position] = chroma_alternative(found[0].image, alternative)
                    ok[1 + position] = 1

        # Cross-component filters
        for position, (enable_bit, id_low, index_low, part, base) in enumerate(
                ((12, 9, 7, "cc_cb", 30), (6, 3, 1, "cc_cr", 32))):
            if field(word, enable_bit, 1):
                found = present(field(word, id_low, 3), part)
                index = field(word, index_low, 2)
                if found is not None and index < found[1][part + "_count"]:
                    words[28 + position] = cross_filter(found[0].image, base, index)
                    ok[3 + position] = 1

        # Flag enabled parts that have no filter
        enables = (field(word, 29, 1), field(word, 20, 1), field(word, 16, 1), field(word, 12, 1), field(word, 6, 1))
        if any(enable and not good for enable, good in zip(enables, ok)):
            pipe.errors |= 1 << (PIPE_ERROR_FETCH_MISSING_APS + pipe_index)

        words[0] = word
        for bit, good in enumerate(ok):
            words[0] |= good << (32 + bit)
        words[0] |= pipe.ctb_count << 48
        return words

    # Sample lanes, one west cycle of one pipe

    def samples(self, pipe_index, beat):
        pipe = self.pipes[pipe_index]

        # Start a picture
        # A table still loading at the start belongs to the picture, which therefore starts early and discards it.
        if beat["pic_start"]:
            pipe.pictures_started = (pipe.pictures_started + 1) & 0xFFFF
            discarded_loading = False
            if beat.get("table_loading"):
                if pipe.shadow is None:
                    raise StimulusError(f"pipe {pipe_index} starts during a table load with no table taken")
                pipe.shadow = None
                discarded_loading = True
            if pipe.shadow is not None:
                pipe.active_table = pipe.shadow
                pipe.shadow = None
                pipe.had_legal_start = True
                self._settle()
            else:
                pipe.active_table = PictureTable(None, 0)
                pipe.errors |= 1 << (PIPE_ERROR_EARLY_START + pipe_index)
                if not discarded_loading:
                    pipe.owed_discards = min(pipe.owed_discards + 1, MAXIMUM_OWED_DISCARDS)
                self._settle()
            pipe.held_scale = None

        any_valid = any(x is not None for x in beat["pred"] + beat["recon"]) or beat["chroma"] is not None
        if any_valid and not pipe.had_legal_start:
            pipe.errors |= 1 << (PIPE_ERROR_NO_PICTURE + pipe_index)

        table = pipe.active_table.table

        # Read the unit's chroma scale
        if beat["unit_luma"] is not None:
            if table is not None:
                pipe.held_scale = table.chroma_scale_for(beat["unit_luma"])
            else:
                pipe.held_scale = None

        # Map luma
        pred = []
        for x in beat["pred"]:
            if x is None or table is None or not beat["pred_map_en"]:
                pred.append(x)
            else:
                pred.append(table.forward(x))
        recon = []
        for x in beat["recon"]:
            if x is None or table is None or not beat["recon_map_en"]:
                recon.append(x)
            else:
                recon.append(table.inverse(x))

        # Scale chroma
        chroma = beat["chroma"]
        scaled = table is not None and pipe.active_table.crs_enabled and beat["chroma_scale_en"]
        if chroma is not None and scaled:
            if pipe.held_scale is None:
                raise StimulusError(f"pipe {pipe_index} scales chroma before a unit start in its picture")
            chroma = scale_residual(chroma, pipe.held_scale)

        return {
            "pred": tuple(pred),
            "recon": tuple(recon),
            "chroma": chroma,
            "chroma_comp": beat["chroma_comp"] if beat["chroma"] is not None else None,
            "pic_start": beat["pic_start"],
        }

    # Registers

    def read_register(self, offset):
        if offset == REGISTER_ID:
            return 0x4C4D4353
        if offset == REGISTER_CONFIG:
            return self.pipe_count | (self.versions << 4)
        if offset == REGISTER_ERROR:
            return self.errors
        if offset == REGISTER_ERROR_PIPE:
            value = 0
            for pipe in self.pipes:
                value |= pipe.errors
            return value
        if offset == REGISTER_APS_COUNT:
            return self.committed_count | (self.malformed_count << 16)
        if offset in (REGISTER_ALF_CURRENT, REGISTER_LMCS_CURRENT):
            kind = KIND_ALF if offset == REGISTER_ALF_CURRENT else KIND_LMCS
            count = ALF_IDENTIFIERS if kind == KIND_ALF else LMCS_IDENTIFIERS
            value = 0
            for identifier in range(count):
                slot = self.current[(kind, identifier)]
                if slot is not None:
                    value |= (8 | slot) << (4 * identifier)
            return value
        pipe_index = (offset - REGISTER_PIPE_STATUS) // 4
        if offset >= REGISTER_PIPE_STATUS and offset % 4 == 0 and pipe_index < self.pipe_count:
            pipe = self.pipes[pipe_index]
            value = int(pipe.shadow is not None)
            value |= int(pipe.next is not None) << 1
            value |= int(pipe.active_alf is not None) << 2
            value |= int(pipe.active_alf is not None) << 3
            value |= int(pipe.next is not None and pipe.next.lmcs_missing) << 4
            value |= pipe.pictures_started << 16
            return value
        return 0

    def write_register(self, offset, value):
        if offset == REGISTER_ERROR:
            self.errors &= ~value
        if offset == REGISTER_ERROR_PIPE:
            for pipe in self.pipes:
                pipe.errors &= ~value


# East pins, 8 cycles after the west pins

LATENCY = 8


def east_cycles(block, pipe_index, west_cycles):
    east = [None] * LATENCY
    for beat in west_cycles:
        if beat is None:
            east.append(None)
        else:
            east.append(block.samples(pipe_index, beat))
    return east
