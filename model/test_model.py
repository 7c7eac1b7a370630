#!/usr/bin/env python3
# Reference model self-test

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from alf import MalformedAps, alf_bank_image, decode_alf_aps, fixed_class_word, fixed_rom_image
from alf_tables import CLASS_TO_FILTER, FIXED_FILTER_COEFFICIENTS
from block import LATENCY, Block, Stalled, StimulusError, east_cycles
from encoders import (alf_aps, aps_header, ctb_descriptor, invalid_descriptor, lmcs_aps, lmcs_aps_from_codewords,
                      pic_end_descriptor, pic_start_descriptor, picture_record, sample_beat)
from lmcs import decode_lmcs_aps, scale_residual

# Centre taps 128 - 2 * sum of the 12 coefficients, as listed beside the fixed filters in the uvg266 encoder
FIXED_CENTRE_TAPS = (
    112, 126, 126, 128, 34, 80, 122, 60, 76, 122, 92, 16, 24, 52, 70, 78,
    14, 44, 60, 74, 24, 14, 32, 48, 68, 74, 14, 40, 54, 74, 14, 40,
    62, 34, 84, 4, 38, 36, 68, 70, 96, 54, 54, 92, 120, 104, 60, 110,
    30, 46, 84, 112, 124, 62, 88, 94, 60, 58, 60, 48, 106, 112, 98, 50,
)

NEAR_IDENTITY = [64] * 15 + [63]
STEEP = [0, 0] + [80] * 12 + [0, 0]


def expect_malformed(words):
    try:
        decode_lmcs_aps(words)
    except MalformedAps:
        return
    raise AssertionError("malformed LMCS APS was accepted")


# Fixed filter tables

def test_fixed_table_shape():
    assert len(FIXED_FILTER_COEFFICIENTS) == 64
    assert all(len(row) == 12 for row in FIXED_FILTER_COEFFICIENTS)
    assert len(CLASS_TO_FILTER) == 16
    assert all(len(row) == 25 for row in CLASS_TO_FILTER)
    assert all(0 <= index < 64 for row in CLASS_TO_FILTER for index in row)


def test_fixed_table_centre_taps():
    for i, row in enumerate(FIXED_FILTER_COEFFICIENTS):
        assert 128 - 2 * sum(row) == FIXED_CENTRE_TAPS[i], f"fixed filter {i}"


def test_fixed_table_spot_values():
    assert CLASS_TO_FILTER[0][0] == 8
    assert CLASS_TO_FILTER[15][24] == 55
    assert FIXED_FILTER_COEFFICIENTS[8] == (0, 0, 8, -8, -2, -7, 4, 4, 2, 1, -1, 25)
    assert fixed_class_word(0, 0) == 0x19FF01020404F9FEF8080000
    assert len(fixed_rom_image()) == 400
    assert fixed_rom_image()[15 * 25 + 24] == fixed_class_word(15, 24)


def test_generated_rom_matches_tables():
    import gen_fixed_rom
    path = pathlib.Path(gen_fixed_rom.DEFAULT_OUTPUT)
    assert path.read_text() == gen_fixed_rom.rom_text(), "rtl/gavle_alf_fixed_rom.sv is stale, rerun the generator"


# LMCS derivation

def test_lmcs_near_identity():
    table = decode_lmcs_aps(lmcs_aps_from_codewords(0, NEAR_IDENTITY))
    assert table.scale[0] == 2048
    assert table.inverse_scale[0] == 2048
    assert table.scale[15] == 2016
    assert table.inverse_scale[15] == 2080
    for x in range(0, 960):
        assert table.forward(x) == x
        assert table.inverse(x) == x
    assert scale_residual(-1024, table.chroma_scale[3]) == -1024


def test_lmcs_steep_model():
    table = decode_lmcs_aps(lmcs_aps_from_codewords(1, STEEP, delta_crs=-3))
    assert (table.min_bin, table.max_bin) == (2, 13)
    assert table.scale[2] == 2560
    assert table.inverse_scale[2] == 1638
    assert table.chroma_scale[2] == 1702
    assert table.chroma_scale[0] == 2048
    assert table.inverse_scale[0] == 0
    assert table.pivot[3] == 80
    assert table.pivot[14] == 960
    assert table.forward(200) == 90
    assert table.forward(100) == 0
    assert table.forward(1023) == 960
    assert table.inverse(90) == 200
    assert table.inverse(10) == 136
    assert table.inverse(1000) == 896
    assert scale_residual(-100, table.chroma_scale_for(1000)) == -100
    assert scale_residual(5, table.chroma_scale_for(1000)) == 5
    assert scale_residual(-100, table.chroma_scale_for(900)) == -83


def test_lmcs_search_ends_above_last_bin():
    table = decode_lmcs_aps(lmcs_aps_from_codewords(1, STEEP, delta_crs=-3))
    assert table.bin_index(1000) == 14
    assert table.inverse(1000) == 896
    assert table.chroma_scale_for(1000) == 2048
    for x in range(0, 1024):
        assert table.bin_index(x) == table.standard_bin_index(x)


def test_lmcs_bank_image():
    table = decode_lmcs_aps(lmcs_aps_from_codewords(1, STEEP, delta_crs=-3))
    image = table.bank_image()
    assert len(image) == 17
    assert image[0] == 13 | (2 << 4)
    assert image[1 + 3] == 80 | (2560 << 11) | (1638 << 25) | (1702 << 40)
    assert image[1 + 15] == 960 | (0 << 11) | (0 << 25) | (2048 << 40)


def test_lmcs_malformed():
    expect_malformed(lmcs_aps_from_codewords(0, NEAR_IDENTITY)[:4])
    expect_malformed(lmcs_aps_from_codewords(0, [64] * 16))
    expect_malformed(lmcs_aps(0, 5, 4, [0] * 16))
    expect_malformed(lmcs_aps_from_codewords(0, [7] + [64] * 15))
    expect_malformed(lmcs_aps_from_codewords(0, [512] + [8] * 15))
    expect_malformed(lmcs_aps_from_codewords(0, [10] + [64] * 15, delta_crs=-3))
    decode_lmcs_aps(lmcs_aps_from_codewords(0, [11] + [64] * 15, delta_crs=-3))


# ALF decoding and bank image

def test_alf_image():
    coefficients = list(range(1, 13))
    clips = [0, 1, 2, 3] * 3
    other = ([-1] * 12, [3] * 12)
    chroma = [([1, 2, 3, 4, 5, 6], [1] * 6), ([-6, -5, -4, -3, -2, -1], [2] * 6)]
    words = alf_aps(3, luma=[(coefficients, clips), other], class_filter=[0] * 24 + [1], chroma=chroma,
                    cc_cb=[[1, -1, 2, -2, 3, -3, 4]])
    assert len(words) == 1 + 3 + 4 + 2 + 1
    image = alf_bank_image(decode_alf_aps(words))
    assert image[0] == 0x17
    assert image[1] == 0x00E4E4E40C0B0A090807060504030201
    assert image[25] == 0x00FFFFFFFFFFFFFFFFFFFFFFFFFFFFFF
    assert image[26] == (0x0AAAFFFEFDFCFBFA << 64) | 0x0555060504030201
    assert image[30] == 0x04FD03FE02FF01
    assert image[27:30] == [0, 0, 0]
    assert image[31:] == [0, 0, 0]


def test_alf_encoder_round_trip():
    generator = random.Random(7)
    for trial in range(200):
        luma = None
        class_filter = None
        if generator.random() < 0.8:
            count = generator.randint(1, 25)
            luma = [([generator.randint(-128, 127) for j in range(12)], [generator.randint(0, 3) for j in range(12)])
                    for f in range(count)]
            class_filter = [generator.randint(0, count - 1) for c in range(25)]
        chroma = None
        if generator.random() < 0.7:
            chroma = [([generator.randint(-128, 127) for j in range(6)], [generator.randint(0, 3) for j in range(6)])
                      for k in range(generator.randint(1, 8))]
        cross = []
        for part in range(2):
            cross.append(None)
            if generator.random() < 0.5:
                cross[part] = [[generator.randint(-128, 127) for j in range(7)] for k in range(generator.randint(1, 4))]
        aps = decode_alf_aps(alf_aps(generator.randint(0, 7), luma, class_filter, chroma, cross[0], cross[1]))
        if luma is None:
            assert aps["luma"] is None
        else:
            assert aps["luma"] == [luma[index] for index in class_filter]
        assert aps["chroma"] == chroma
        assert aps["cc_cb"] == cross[0]
        assert aps["cc_cr"] == cross[1]


def test_alf_malformed():
    good = alf_aps(0, luma=[([0] * 12, [0] * 12)])
    decode_alf_aps(good)
    for words in (good[:-1], good + [0], alf_aps(0, luma=[([0] * 12, [0] * 12)], class_filter=[1] * 25)):
        try:
            decode_alf_aps(words)
        except MalformedAps:
            continue
        raise AssertionError("malformed ALF APS was accepted")


# Block transactions

def steep_block():
    block = Block(pipes=2)
    block.aps(lmcs_aps_from_codewords(1, STEEP, delta_crs=-3))
    block.aps(alf_aps(2, luma=[([1] * 12, [2] * 12)], chroma=[([3] * 6, [1] * 6)]))
    return block


def test_block_fetch_stream():
    block = steep_block()
    block.aps(picture_record(0, 1, 1, 1))
    assert block.descriptor(0, pic_start_descriptor()) == []
    descriptor = ctb_descriptor(luma_en=1, luma_from_aps=1, luma_set=2, chroma_aps_id=2, cb_en=1, cr_en=1, cr_alt=1)
    words = block.descriptor(0, descriptor)[0]
    assert words[0] == descriptor | (0b00011 << 32)
    assert words[1] == words[25] == 0x00AAAAAA010101010101010101010101
    assert words[26] == 0x0555030303030303
    assert words[27:] == [0, 0, 0]
    assert block.read_register(0x00C) == 1 << 24
    fixed = block.descriptor(0, ctb_descriptor(luma_en=1, luma_set=15))[0]
    assert fixed[0] >> 48 == 1
    assert fixed[1:26] == fixed_rom_image()[375:400]
    assert block.descriptor(0, pic_end_descriptor()) == []
    assert block.read_register(0x020) & 0xF == 0b0001


def test_block_samples():
    block = steep_block()
    assert block.samples(0, sample_beat(pred=(200, None)))["pred"] == (200, None)
    assert block.read_register(0x00C) == 1 << 8
    block.aps(picture_record(0, 1, 1, 1))
    assert block.pic_ready(0)
    out = block.samples(0, sample_beat(pred=(200, 100), recon=(90, 1000), chroma=-100, unit_luma=1000, pic_start=1))
    assert out["pred"] == (90, 0)
    assert out["recon"] == (200, 896)
    assert out["chroma"] == -100
    assert not block.pic_ready(0)
    out = block.samples(0, sample_beat(recon=(90, None), recon_map_en=0, chroma=5, chroma_scale_en=0))
    assert out["recon"] == (90, None)
    assert out["chroma"] == 5


def test_block_early_start():
    block = steep_block()
    out = block.samples(1, sample_beat(pred=(200, None), pic_start=1))
    assert out["pred"] == (200, None)
    assert block.read_register(0x00C) == (1 << 1) | (1 << 9)
    block.aps(picture_record(1, 1, 1, 0))
    assert not block.pic_ready(1)
    try:
        block.aps(picture_record(1, 1, 1, 0))
    except Stalled:
        pass
    else:
        raise AssertionError("record of the next picture did not wait for the early picture's binding")
    block.descriptor(1, pic_start_descriptor())
    block.aps(picture_record(1, 1, 1, 0))
    assert block.pic_ready(1)
    out = block.samples(1, sample_beat(pred=(200, None), chroma=-100, pic_start=1))
    assert out["pred"] == (90, None)
    assert out["chroma"] == -100
    assert block.read_register(0x024) >> 16 == 2
    block.write_register(0x00C, 1 << 1)
    assert block.read_register(0x00C) == 1 << 9


def test_block_early_start_during_load():
    block = steep_block()
    block.aps(picture_record(1, 1, 1, 0))
    assert block.pic_ready(1)
    beat = sample_beat(pred=(200, None), pic_start=1)
    beat["table_loading"] = 1
    out = block.samples(1, beat)
    assert out["pred"] == (200, None)
    assert not block.pic_ready(1)
    assert block.read_register(0x00C) == (1 << 1) | (1 << 9)
    block.descriptor(1, pic_start_descriptor())
    block.aps(picture_record(1, 1, 1, 0))
    assert block.pic_ready(1)
    out = block.samples(1, sample_beat(pred=(200, None), pic_start=1))
    assert out["pred"] == (90, None)


def test_block_latency():
    block = steep_block()
    block.aps(picture_record(0, 1, 1, 0))
    west = [None, sample_beat(pred=(200, 200), pic_start=1), None, sample_beat(recon=(None, 90))]
    east = east_cycles(block, 0, west)
    assert LATENCY == 8
    assert len(east) == len(west) + 8
    assert east[:9] == [None] * 9
    assert east[9]["pred"] == (90, 90)
    assert east[9]["pic_start"] == 1
    assert east[11]["recon"] == (None, 200)


def test_block_chroma_needs_unit_start():
    block = steep_block()
    block.aps(picture_record(0, 1, 1, 1))
    try:
        block.samples(0, sample_beat(chroma=-100, pic_start=1))
    except StimulusError:
        return
    raise AssertionError("scaled chroma without a unit start was accepted")


def test_block_record_binds_in_stream_order():
    block = steep_block()
    block.aps(picture_record(0, 0, 0, 0))
    block.aps(alf_aps(2, chroma=[([7] * 6, [0] * 6)]))
    block.descriptor(0, pic_start_descriptor())
    words = block.descriptor(0, ctb_descriptor(luma_en=1, luma_from_aps=1, luma_set=2))[0]
    assert words[1] == 0x00AAAAAA010101010101010101010101
    assert block.read_register(0x014) == (8 | 1) << 8


def test_block_stalls_and_releases():
    block = Block(pipes=2)
    luma = [([0] * 12, [0] * 12)]
    for p in range(2):
        block.aps(alf_aps(0, luma=luma))
        block.aps(picture_record(p, 0, 0, 0))
        block.descriptor(p, pic_start_descriptor())
    block.aps(alf_aps(0, luma=luma))
    assert block.read_register(0x014) == 8 | 2
    try:
        block.aps(alf_aps(0, luma=luma))
    except Stalled:
        pass
    else:
        raise AssertionError("claim with no free slot did not stall")
    block.descriptor(1, pic_end_descriptor())
    block.aps(alf_aps(0, luma=luma))
    assert block.read_register(0x014) == 8 | 1


def test_block_errors_and_counts():
    block = Block(pipes=2)
    block.aps([aps_header(7, 0), 0])
    block.aps(lmcs_aps_from_codewords(0, [64] * 16))
    block.aps([aps_header(1, 5)] + lmcs_aps_from_codewords(1, NEAR_IDENTITY)[1:])
    block.aps(picture_record(3, 0, 1, 0))
    block.aps(picture_record(0, 2, 1, 1))
    block.aps(lmcs_aps_from_codewords(2, NEAR_IDENTITY))
    assert block.read_register(0x008) == 0b111
    assert block.read_register(0x010) == 1 | (3 << 16)
    assert block.read_register(0x018) == (8 | 0) << 8
    assert block.read_register(0x020) == 0b10011
    block.descriptor(0, invalid_descriptor())
    block.descriptor(0, ctb_descriptor())
    assert block.read_register(0x00C) == 1 << 16


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    failures = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failures += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failures} of {len(tests)} model tests passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
