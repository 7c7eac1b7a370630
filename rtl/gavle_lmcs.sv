// Gavle-LMCS top level

// Pipe count of the build, 3 unless the configuration sets it
`ifndef GAVLE_NUM_PIPES
`define GAVLE_NUM_PIPES 3
`endif

module gavle_lmcs #(
  parameter int NUM_PIPES = `GAVLE_NUM_PIPES
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     hclk,
  input  logic                     ahb_hresetn,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [15:0]              scan_in,
  output logic [15:0]              scan_out,

  input  logic [NUM_PIPES*2-1:0]   rec_pred_valid,
  input  logic [NUM_PIPES*20-1:0]  rec_pred_luma,
  input  logic [NUM_PIPES-1:0]     rec_pred_map_en,
  input  logic [NUM_PIPES*2-1:0]   rec_recon_valid,
  input  logic [NUM_PIPES*20-1:0]  rec_recon_luma,
  input  logic [NUM_PIPES-1:0]     rec_recon_map_en,
  input  logic [NUM_PIPES-1:0]     rec_chroma_valid,
  input  logic [NUM_PIPES*11-1:0]  rec_chroma_res,
  input  logic [NUM_PIPES-1:0]     rec_chroma_scale_en,
  input  logic [NUM_PIPES-1:0]     rec_chroma_comp,
  input  logic [NUM_PIPES-1:0]     rec_unit_start,
  input  logic [NUM_PIPES*10-1:0]  rec_avg_luma,
  input  logic [NUM_PIPES-1:0]     rec_pic_start,
  output logic [NUM_PIPES-1:0]     rec_pic_ready,

  output logic [NUM_PIPES*2-1:0]   dbk_pred_valid,
  output logic [NUM_PIPES*20-1:0]  dbk_pred_luma,
  output logic [NUM_PIPES*2-1:0]   dbk_recon_valid,
  output logic [NUM_PIPES*20-1:0]  dbk_recon_luma,
  output logic [NUM_PIPES-1:0]     dbk_chroma_valid,
  output logic [NUM_PIPES*15-1:0]  dbk_chroma_res,
  output logic [NUM_PIPES-1:0]     dbk_chroma_comp,
  output logic [NUM_PIPES-1:0]     dbk_pic_start,

  output logic [NUM_PIPES*128-1:0] alf_data,
  output logic [NUM_PIPES-1:0]     alf_valid,
  output logic [NUM_PIPES-1:0]     alf_last,
  input  logic [NUM_PIPES-1:0]     alf_ready,

  input  logic [NUM_PIPES*32-1:0]  desc_data,
  input  logic [NUM_PIPES-1:0]     desc_valid,
  output logic [NUM_PIPES-1:0]     desc_ready,

  input  logic [63:0]              aps_data,
  input  logic                     aps_valid,
  input  logic                     aps_last,
  output logic                     aps_ready,

  input  logic                     ahb_hsel,
  input  logic [11:0]              ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  input  logic [31:0]              ahb_hwdata,
  input  logic                     ahb_hready,
  output logic [31:0]              ahb_hrdata,
  output logic                     ahb_hreadyout,
  output logic                     ahb_hresp
);

  localparam int REQUESTORS = 2 * NUM_PIPES;

  logic                       core_rst_n;

  // Ingest and version manager
  logic                       claim_valid;
  logic                       claim_lmcs;
  logic [2:0]                 claim_id;
  logic                       claim_ready;
  logic [2:0]                 claim_slot;
  logic                       commit_valid;
  logic                       commit_lmcs;
  logic [2:0]                 commit_id;
  logic [2:0]                 commit_slot;
  logic                       abort_valid;
  logic                       abort_lmcs;
  logic [2:0]                 abort_id;
  logic [2:0]                 abort_slot;
  logic                       bind_valid;
  logic [2:0]                 bind_pipe;
  logic [1:0]                 bind_lmcs_id;
  logic                       bind_lmcs_en;
  logic                       bind_crs_en;
  logic                       bind_ready;
  logic                       aps_committed;
  logic                       aps_malformed;
  logic                       record_bad_pipe;
  logic                       lmcs_missing;

  // Bank writes
  logic                       wr_valid;
  logic [3:0]                 wr_bank;
  logic [7:0]                 wr_addr;
  logic [127:0]               wr_data;

  // Bindings per pipe
  logic [NUM_PIPES-1:0]       next_valid;
  logic [NUM_PIPES-1:0]       next_lmcs_valid;
  logic [NUM_PIPES-1:0]       next_lmcs_missing;
  logic [NUM_PIPES*2-1:0]     next_lmcs_id;
  logic [NUM_PIPES*3-1:0]     next_lmcs_slot;
  logic [NUM_PIPES-1:0]       next_lmcs_en;
  logic [NUM_PIPES-1:0]       next_crs_en;
  logic [NUM_PIPES-1:0]       next_table_pending;
  logic [NUM_PIPES-1:0]       table_taken;
  logic [NUM_PIPES-1:0]       next_fetch_pending;
  logic [NUM_PIPES-1:0]       fetch_take;
  logic [NUM_PIPES-1:0]       fetch_retire;
  logic [NUM_PIPES*8-1:0]     active_alf_valid;
  logic [NUM_PIPES*24-1:0]    active_alf_slot;
  logic [7:0]                 alf_current_valid;
  logic [23:0]                alf_current_slot;
  logic [3:0]                 lmcs_current_valid;
  logic [11:0]                lmcs_current_slot;

  // Shared read port
  logic [REQUESTORS-1:0]      req_valid;
  logic [REQUESTORS*4-1:0]    req_bank;
  logic [REQUESTORS*9-1:0]    req_addr;
  logic [REQUESTORS-1:0]      req_ready;
  logic [REQUESTORS-1:0]      resp_valid;
  logic [127:0]               resp_data;

  // Status and error events
  logic [NUM_PIPES-1:0]       early_start;
  logic [NUM_PIPES-1:0]       no_picture;
  logic [NUM_PIPES-1:0]       fetch_bad_desc;
  logic [NUM_PIPES-1:0]       fetch_missing_aps;
  logic [NUM_PIPES-1:0]       in_picture;
  logic [NUM_PIPES*16-1:0]    pictures_started;

  // Register crossing
  logic                       request;
  logic [9:0]                 request_address;
  logic                       request_write;
  logic [31:0]                request_data;
  logic                       acknowledge;
  logic                       core_ready;
  logic [31:0]                read_data;

  // Tie the scan outputs until scan insertion drives them
  assign scan_out = '0;

  // Synchronize the core reset
  gavle_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n)
  );

  // Take APS messages and picture records
  gavle_ingest #(
    .NUM_PIPES(NUM_PIPES)
  ) u_ingest (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .aps_data(aps_data),
    .aps_valid(aps_valid),
    .aps_last(aps_last),
    .aps_ready(aps_ready),
    .claim_valid(claim_valid),
    .claim_lmcs(claim_lmcs),
    .claim_id(claim_id),
    .claim_ready(claim_ready),
    .claim_slot(claim_slot),
    .commit_valid(commit_valid),
    .commit_lmcs(commit_lmcs),
    .commit_id(commit_id),
    .commit_slot(commit_slot),
    .abort_valid(abort_valid),
    .abort_lmcs(abort_lmcs),
    .abort_id(abort_id),
    .abort_slot(abort_slot),
    .bind_valid(bind_valid),
    .bind_pipe(bind_pipe),
    .bind_lmcs_id(bind_lmcs_id),
    .bind_lmcs_en(bind_lmcs_en),
    .bind_crs_en(bind_crs_en),
    .bind_ready(bind_ready),
    .lmcs_current_valid(lmcs_current_valid),
    .wr_valid(wr_valid),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .aps_committed(aps_committed),
    .aps_malformed(aps_malformed),
    .record_bad_pipe(record_bad_pipe),
    .lmcs_missing(lmcs_missing)
  );

  // Allocate and bind versions
  gavle_version_manager #(
    .NUM_PIPES(NUM_PIPES)
  ) u_version_manager (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .claim_valid(claim_valid),
    .claim_lmcs(claim_lmcs),
    .claim_id(claim_id),
    .claim_ready(claim_ready),
    .claim_slot(claim_slot),
    .commit_valid(commit_valid),
    .commit_lmcs(commit_lmcs),
    .commit_id(commit_id),
    .commit_slot(commit_slot),
    .abort_valid(abort_valid),
    .abort_lmcs(abort_lmcs),
    .abort_id(abort_id),
    .abort_slot(abort_slot),
    .bind_valid(bind_valid),
    .bind_pipe(bind_pipe),
    .bind_lmcs_id(bind_lmcs_id),
    .bind_lmcs_en(bind_lmcs_en),
    .bind_crs_en(bind_crs_en),
    .bind_ready(bind_ready),
    .next_valid(next_valid),
    .next_lmcs_valid(next_lmcs_valid),
    .next_lmcs_missing(next_lmcs_missing),
    .next_lmcs_id(next_lmcs_id),
    .next_lmcs_slot(next_lmcs_slot),
    .next_lmcs_en(next_lmcs_en),
    .next_crs_en(next_crs_en),
    .next_table_pending(next_table_pending),
    .table_taken(table_taken),
    .next_fetch_pending(next_fetch_pending),
    .fetch_take(fetch_take),
    .fetch_retire(fetch_retire),
    .active_alf_valid(active_alf_valid),
    .active_alf_slot(active_alf_slot),
    .alf_current_valid(alf_current_valid),
    .alf_current_slot(alf_current_slot),
    .lmcs_current_valid(lmcs_current_valid),
    .lmcs_current_slot(lmcs_current_slot)
  );

  // Serve bank reads and writes
  gavle_read_port #(
    .NUM_PIPES(NUM_PIPES)
  ) u_read_port (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .req_valid(req_valid),
    .req_bank(req_bank),
    .req_addr(req_addr),
    .req_ready(req_ready),
    .resp_valid(resp_valid),
    .resp_data(resp_data),
    .wr_valid(wr_valid),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data(wr_data)
  );

  // Build one fetch unit and one frame pipe per picture in flight
  for (genvar p = 0; p < NUM_PIPES; p++) begin : g_pipe
    gavle_fetch u_fetch (
      .clk(clk),
      .core_rst_n(core_rst_n),
      .desc_data(desc_data[p*32 +: 32]),
      .desc_valid(desc_valid[p]),
      .desc_ready(desc_ready[p]),
      .alf_data(alf_data[p*128 +: 128]),
      .alf_valid(alf_valid[p]),
      .alf_last(alf_last[p]),
      .alf_ready(alf_ready[p]),
      .next_fetch_pending(next_fetch_pending[p]),
      .fetch_take(fetch_take[p]),
      .fetch_retire(fetch_retire[p]),
      .active_alf_valid(active_alf_valid[p*8 +: 8]),
      .active_alf_slot(active_alf_slot[p*24 +: 24]),
      .req_valid(req_valid[p]),
      .req_bank(req_bank[p*4 +: 4]),
      .req_addr(req_addr[p*9 +: 9]),
      .req_ready(req_ready[p]),
      .resp_valid(resp_valid[p]),
      .resp_data(resp_data),
      .fetch_bad_desc(fetch_bad_desc[p]),
      .fetch_missing_aps(fetch_missing_aps[p]),
      .in_picture(in_picture[p])
    );

    gavle_pipe u_pipe (
      .clk(clk),
      .core_rst_n(core_rst_n),
      .test_mode(test_mode),
      .rec_pred_valid(rec_pred_valid[p*2 +: 2]),
      .rec_pred_luma(rec_pred_luma[p*20 +: 20]),
      .rec_pred_map_en(rec_pred_map_en[p]),
      .rec_recon_valid(rec_recon_valid[p*2 +: 2]),
      .rec_recon_luma(rec_recon_luma[p*20 +: 20]),
      .rec_recon_map_en(rec_recon_map_en[p]),
      .rec_chroma_valid(rec_chroma_valid[p]),
      .rec_chroma_res(rec_chroma_res[p*11 +: 11]),
      .rec_chroma_scale_en(rec_chroma_scale_en[p]),
      .rec_chroma_comp(rec_chroma_comp[p]),
      .rec_unit_start(rec_unit_start[p]),
      .rec_avg_luma(rec_avg_luma[p*10 +: 10]),
      .rec_pic_start(rec_pic_start[p]),
      .rec_pic_ready(rec_pic_ready[p]),
      .dbk_pred_valid(dbk_pred_valid[p*2 +: 2]),
      .dbk_pred_luma(dbk_pred_luma[p*20 +: 20]),
      .dbk_recon_valid(dbk_recon_valid[p*2 +: 2]),
      .dbk_recon_luma(dbk_recon_luma[p*20 +: 20]),
      .dbk_chroma_valid(dbk_chroma_valid[p]),
      .dbk_chroma_res(dbk_chroma_res[p*15 +: 15]),
      .dbk_chroma_comp(dbk_chroma_comp[p]),
      .dbk_pic_start(dbk_pic_start[p]),
      .next_table_pending(next_table_pending[p]),
      .next_lmcs_valid(next_lmcs_valid[p]),
      .next_lmcs_id(next_lmcs_id[p*2 +: 2]),
      .next_lmcs_slot(next_lmcs_slot[p*3 +: 3]),
      .next_crs_en(next_crs_en[p]),
      .table_taken(table_taken[p]),
      .req_valid(req_valid[NUM_PIPES + p]),
      .req_bank(req_bank[(NUM_PIPES + p)*4 +: 4]),
      .req_addr(req_addr[(NUM_PIPES + p)*9 +: 9]),
      .req_ready(req_ready[NUM_PIPES + p]),
      .resp_valid(resp_valid[NUM_PIPES + p]),
      .resp_data(resp_data[55:0]),
      .early_start(early_start[p]),
      .no_picture(no_picture[p]),
      .pictures_started(pictures_started[p*16 +: 16])
    );
  end

  // Answer the AHB-Lite fabric
  gavle_ahb_slave u_ahb_slave (
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .test_mode(test_mode),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .core_ready(core_ready),
    .read_data(read_data)
  );

  // Hold status and error registers
  gavle_reg_file #(
    .NUM_PIPES(NUM_PIPES)
  ) u_reg_file (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .core_ready(core_ready),
    .read_data(read_data),
    .aps_committed(aps_committed),
    .aps_malformed(aps_malformed),
    .record_bad_pipe(record_bad_pipe),
    .lmcs_missing(lmcs_missing),
    .early_start(early_start),
    .no_picture(no_picture),
    .fetch_bad_desc(fetch_bad_desc),
    .fetch_missing_aps(fetch_missing_aps),
    .alf_current_valid(alf_current_valid),
    .alf_current_slot(alf_current_slot),
    .lmcs_current_valid(lmcs_current_valid),
    .lmcs_current_slot(lmcs_current_slot),
    .pic_ready(rec_pic_ready),
    .next_valid(next_valid),
    .active_alf_binding_valid(in_picture),
    .in_picture(in_picture),
    .next_lmcs_missing(next_lmcs_missing),
    .pictures_started(pictures_started)
  );

endmodule
