// ============================================================================
// surigao_ide.sv  CXL IDE re-keying hop engine top level
// ============================================================================

module surigao_ide (
  // clocks and resets
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           mgmt_clk,
  input  logic           mgmt_rst_n,

  // flit input
  input  logic           flit_in_valid,
  input  logic [543:0]   flit_in_data,

  // flit output
  output logic           flit_out_valid,
  input  logic           flit_out_ready,
  output logic [543:0]   flit_out_data,
  output logic [2:0]     flit_out_stream,

  // register port
  input  logic           reg_req,
  input  logic           reg_write,
  input  logic [7:0]     reg_addr,
  input  logic [31:0]    reg_wdata,
  output logic           reg_ack,
  output logic [31:0]    reg_rdata,

  // key port
  input  logic           key_req,
  input  logic [3:0]     key_addr,
  input  logic [31:0]    key_wdata,
  output logic           key_ack,

  // scan and test
  input  logic           scan_en,
  input  logic [159:0]   scan_in,
  output logic [159:0]   scan_out,
  input  logic           test_mode,
  input  logic           test_clk_0,
  input  logic           test_clk_1,
  input  logic           test_clk_2,
  input  logic           test_clk_3,

  // memory BIST
  input  logic           mbist_en,
  output logic           mbist_done,
  output logic           mbist_fail
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  // clocks and resets
  logic            group_clk;
  logic            core_rst_sync_n;
  logic [3:0]      lane_rst_n;
  logic            mgmt_rst_sync_n;
  logic            core_rst_mgmt_n;
  logic            mgmt_rst_core_n;
  logic            zone_clear_n;
  logic            key_clear_n;
  logic            key_clear_east_n;
  logic [3:0]      column_key_rst_n;
  logic            engine_ready;

  // lane slots
  logic [7:0]      lane_slot_in_valid;
  logic [1023:0]   lane_slot_in_text;
  logic [767:0]    lane_slot_in_ctr_in;
  logic [767:0]    lane_slot_in_ctr_out;
  logic [7:0]      lane_slot_in_use_in;
  logic [7:0]      lane_slot_in_use_out;
  logic [7:0]      lane_slot_in_sched_in;
  logic [31:0]     lane_slot_in_sched_out;
  logic [7:0]      lane_slot_in_hash;
  logic [7:0]      lane_slot_in_hash_first;
  logic [7:0]      lane_slot_in_hash_epoch;
  logic [7:0]      lane_slot_out_valid;
  logic [1023:0]   lane_slot_out_text;

  // egress steps, by lane column
  logic [3:0]      lane_step_valid;
  logic [11:0]     lane_step_stream;
  logic [7:0]      lane_step_epoch;
  logic [15:0]     lane_step_sched;
  logic [3:0]      lane_step_first;
  logic [3:0]      lane_step_poison;
  logic [7:0]      lane_step_own;

  // partial hash reads, requests by lane column
  logic [7:0]      lane_hash_req;
  logic [3:0]      lane_hash_kind;
  logic [19:0]     lane_hash_addr;
  logic [7:0]      lane_hash_valid;
  logic [255:0]    lane_hash_data;
  logic [71:0]     lane_hash_count;
  logic [7:0]      lane_hash_poison;

  // key banks, by lane column
  logic [3:0]      lane_bank_write;
  logic [7:0]      lane_bank_select;
  logic [27:0]     lane_bank_addr;
  logic [511:0]    lane_bank_data;
  logic [7:0]      lane_bank_ready;

  // test and BIST
  logic [3:0]      lane_mbist_start;
  logic [7:0]      lane_mbist_done;
  logic [7:0]      lane_mbist_fail;
  logic [159:0]    scan_out_ungated;

  // key state
  logic            key_write;
  logic [3:0]      key_write_addr;
  logic            key_load_busy;
  logic            key_load_busy_in;
  logic [7:0]      key_load_busy_out;
  logic            key_in_cur_valid;
  logic            key_in_pend_valid;
  logic            key_in_set;
  logic [7:0]      key_out_cur_valid;
  logic [7:0]      key_out_pend_valid;
  logic [7:0]      key_out_set;
  logic [4:0]      hash_key_select;
  logic [127:0]    hash_key;
  logic            switch_in;
  logic [7:0]      switch_out;

  // configuration and counters
  logic            cfg_enable;
  logic [63:0]     cfg_route;
  logic [7:0]      switch_request;
  logic [10:0]     count_inc;

  // output hold and the outputs before it
  logic            flit_hold;
  logic            reg_ack_ungated;
  logic [31:0]     reg_rdata_ungated;
  logic            key_ack_ungated;

  // ==========================================================================
  // Test control
  // ==========================================================================

  ide_test_control u_test_control (
    .core_clk                (core_clk),
    .mgmt_clk                (mgmt_clk),
    .core_rst_n              (core_rst_n),
    .mgmt_rst_n              (mgmt_rst_n),
    .core_rst_sync_n         (core_rst_sync_n),
    .lane_rst_n              (lane_rst_n),
    .mgmt_rst_sync_n         (mgmt_rst_sync_n),
    .core_rst_mgmt_n         (core_rst_mgmt_n),
    .mgmt_rst_core_n         (mgmt_rst_core_n),
    .group_clk               (group_clk),
    .test_mode               (test_mode),
    .test_clk                ({test_clk_3, test_clk_2, test_clk_1, test_clk_0}),
    .scan_en                 (scan_en),
    .mbist_en                (mbist_en),
    .mbist_done              (mbist_done),
    .mbist_fail              (mbist_fail),
    .zone_clear_n            (zone_clear_n),
    .key_clear_n             (key_clear_n),
    .key_clear_east_n        (key_clear_east_n),
    .column_key_rst_n        (column_key_rst_n),
    .lane_mbist_start        (lane_mbist_start),
    .lane_bank_ready         (lane_bank_ready),
    .lane_mbist_done         (lane_mbist_done),
    .lane_mbist_fail         (lane_mbist_fail),
    .engine_ready            (engine_ready),
    .flit_hold               (flit_hold),
    .scan_out_ungated        (scan_out_ungated),
    .reg_ack_ungated         (reg_ack_ungated),
    .reg_rdata_ungated       (reg_rdata_ungated),
    .key_ack_ungated         (key_ack_ungated),
    .scan_out                (scan_out),
    .reg_ack                 (reg_ack),
    .reg_rdata               (reg_rdata),
    .key_ack                 (key_ack)
  );

  // top chains until scan insertion
  assign scan_out_ungated[159:128] = scan_in[159:128];

  // ==========================================================================
  // Registers
  // ==========================================================================

  ide_registers u_registers (
    .mgmt_clk           (mgmt_clk),
    .mgmt_rst_n         (mgmt_rst_sync_n),
    .core_rst_mgmt_n    (core_rst_mgmt_n),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack_ungated),
    .reg_rdata          (reg_rdata_ungated),
    .key_req            (key_req),
    .key_addr           (key_addr),
    .key_ack            (key_ack_ungated),
    .group_clk          (group_clk),
    .core_rst_n         (core_rst_sync_n),
    .scan_en            (scan_en),
    .mgmt_rst_core_n    (mgmt_rst_core_n),
    .key_write          (key_write),
    .key_write_addr     (key_write_addr),
    .key_load_busy      (key_load_busy),
    .key_in_cur_valid   (key_in_cur_valid),
    .key_in_pend_valid  (key_in_pend_valid),
    .key_in_set         (key_in_set),
    .key_out_cur_valid  (key_out_cur_valid),
    .key_out_pend_valid (key_out_pend_valid),
    .key_out_set        (key_out_set),
    .engine_ready       (engine_ready),
    .cfg_enable         (cfg_enable),
    .cfg_route          (cfg_route),
    .switch_request     (switch_request),
    .switch_out         (switch_out),
    .count_inc          (count_inc)
  );

  // ==========================================================================
  // Key expander
  // ==========================================================================

  // Key words go from the port straight into the key zone and never pass
  // the register block.
  ide_key_expander u_key_expander (
    .core_clk           (core_clk),
    .zone_clear_n       (zone_clear_n),
    .key_clear_n        (key_clear_n),
    .key_clear_east_n   (key_clear_east_n),
    .column_key_rst_n   (column_key_rst_n),
    .mgmt_rst_core_n    (mgmt_rst_core_n),
    .key_write          (key_write),
    .key_write_addr     (key_write_addr),
    .key_wdata          (key_wdata),
    .bank_ready         (engine_ready),
    .bank_write         (lane_bank_write),
    .bank_select        (lane_bank_select),
    .bank_addr          (lane_bank_addr),
    .bank_data          (lane_bank_data),
    .switch_in          (switch_in),
    .switch_out         (switch_out),
    .key_load_busy      (key_load_busy),
    .key_load_busy_in   (key_load_busy_in),
    .key_load_busy_out  (key_load_busy_out),
    .key_in_cur_valid   (key_in_cur_valid),
    .key_in_pend_valid  (key_in_pend_valid),
    .key_in_set         (key_in_set),
    .key_out_cur_valid  (key_out_cur_valid),
    .key_out_pend_valid (key_out_pend_valid),
    .key_out_set        (key_out_set),
    .hash_key_select    (hash_key_select),
    .hash_key           (hash_key)
  );

  // ==========================================================================
  // Flit path
  // ==========================================================================

  ide_flit_path u_flit_path (
    .group_clk               (group_clk),
    .core_rst_n              (core_rst_sync_n),
    .test_mode               (test_mode),
    .core_clk                (core_clk),
    .key_clear_n             (key_clear_east_n),
    .scan_en                 (scan_en),
    .flit_in_valid           (flit_in_valid),
    .flit_in_data            (flit_in_data),
    .flit_out_valid          (flit_out_valid),
    .flit_out_data           (flit_out_data),
    .flit_out_stream         (flit_out_stream),
    .flit_out_ready          (flit_out_ready),
    .flit_hold               (flit_hold),
    .lane_slot_in_valid      (lane_slot_in_valid),
    .lane_slot_in_text       (lane_slot_in_text),
    .lane_slot_in_ctr_in     (lane_slot_in_ctr_in),
    .lane_slot_in_ctr_out    (lane_slot_in_ctr_out),
    .lane_slot_in_use_in     (lane_slot_in_use_in),
    .lane_slot_in_use_out    (lane_slot_in_use_out),
    .lane_slot_in_sched_in   (lane_slot_in_sched_in),
    .lane_slot_in_hash       (lane_slot_in_hash),
    .lane_slot_in_hash_first (lane_slot_in_hash_first),
    .lane_slot_in_hash_epoch (lane_slot_in_hash_epoch),
    .lane_slot_in_sched_out  (lane_slot_in_sched_out),
    .lane_slot_out_valid     (lane_slot_out_valid),
    .lane_slot_out_text      (lane_slot_out_text),
    .lane_step_valid         (lane_step_valid),
    .lane_step_stream        (lane_step_stream),
    .lane_step_epoch         (lane_step_epoch),
    .lane_step_sched         (lane_step_sched),
    .lane_step_first         (lane_step_first),
    .lane_step_poison        (lane_step_poison),
    .lane_step_own           (lane_step_own),
    .lane_hash_req           (lane_hash_req),
    .lane_hash_kind          (lane_hash_kind),
    .lane_hash_addr          (lane_hash_addr),
    .lane_hash_valid         (lane_hash_valid),
    .lane_hash_data          (lane_hash_data),
    .lane_hash_count         (lane_hash_count),
    .lane_hash_poison        (lane_hash_poison),
    .engine_ready            (engine_ready),
    .cfg_enable              (cfg_enable),
    .cfg_route               (cfg_route),
    .key_in_cur_valid        (key_in_cur_valid),
    .key_in_pend_valid       (key_in_pend_valid),
    .key_in_set              (key_in_set),
    .key_out_cur_valid       (key_out_cur_valid),
    .key_out_pend_valid      (key_out_pend_valid),
    .key_out_set             (key_out_set),
    .key_load_busy_in        (key_load_busy_in),
    .key_load_busy_out       (key_load_busy_out),
    .hash_key_select         (hash_key_select),
    .hash_key                (hash_key),
    .switch_request          (switch_request),
    .switch_in               (switch_in),
    .switch_out              (switch_out),
    .count_inc               (count_inc)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // north row lanes 0 to 3, south row lanes 4 to 7

  ide_lane u_lane_0 (
    .core_clk           (core_clk),
    .core_rst_n         (lane_rst_n[0]),
    .slot_in_valid      (lane_slot_in_valid[0]),
    .slot_in_text       (lane_slot_in_text[127:0]),
    .slot_in_ctr_in     (lane_slot_in_ctr_in[95:0]),
    .slot_in_ctr_out    (lane_slot_in_ctr_out[95:0]),
    .slot_in_use_in     (lane_slot_in_use_in[0]),
    .slot_in_use_out    (lane_slot_in_use_out[0]),
    .slot_in_sched_in   (lane_slot_in_sched_in[0]),
    .slot_in_sched_out  (lane_slot_in_sched_out[3:0]),
    .slot_in_hash       (lane_slot_in_hash[0]),
    .slot_in_hash_first (lane_slot_in_hash_first[0]),
    .slot_in_hash_epoch (lane_slot_in_hash_epoch[0]),
    .slot_out_valid     (lane_slot_out_valid[0]),
    .slot_out_text      (lane_slot_out_text[127:0]),
    .step_valid         (lane_step_valid[0]),
    .step_stream        (lane_step_stream[2:0]),
    .step_epoch         (lane_step_epoch[1:0]),
    .step_sched         (lane_step_sched[3:0]),
    .step_own           (lane_step_own[0]),
    .step_first         (lane_step_first[0]),
    .step_poison        (lane_step_poison[0]),
    .bank_write         (lane_bank_write[0]),
    .bank_select        (lane_bank_select[1:0]),
    .bank_addr          (lane_bank_addr[6:0]),
    .bank_data          (lane_bank_data[127:0]),
    .bank_ready         (lane_bank_ready[0]),
    .hash_req           (lane_hash_req[0]),
    .hash_kind          (lane_hash_kind[0]),
    .hash_addr          (lane_hash_addr[4:0]),
    .hash_valid         (lane_hash_valid[0]),
    .hash_data          (lane_hash_data[31:0]),
    .hash_count         (lane_hash_count[8:0]),
    .hash_poison        (lane_hash_poison[0]),
    .test_mode          (test_mode),
    .test_clk_0         (test_clk_0),
    .test_clk_1         (test_clk_1),
    .test_clk_2         (test_clk_2),
    .test_clk_3         (test_clk_3),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:0]),
    .scan_out           (scan_out_ungated[15:0]),
    .mbist_en           (mbist_en),
    .mbist_start        (lane_mbist_start[0]),
    .mbist_done         (lane_mbist_done[0]),
    .mbist_fail         (lane_mbist_fail[0])
  );

  ide_lane u_lane_1 (
    .core_clk           (core_clk),
    .core_rst_n         (lane_rst_n[1]),
    .slot_in_valid      (lane_slot_in_valid[1]),
    .slot_in_text       (lane_slot_in_text[255:128]),
    .slot_in_ctr_in     (lane_slot_in_ctr_in[191:96]),
    .slot_in_ctr_out    (lane_slot_in_ctr_out[191:96]),
    .slot_in_use_in     (lane_slot_in_use_in[1]),
    .slot_in_use_out    (lane_slot_in_use_out[1]),
    .slot_in_sched_in   (lane_slot_in_sched_in[1]),
    .slot_in_sched_out  (lane_slot_in_sched_out[7:4]),
    .slot_in_hash       (lane_slot_in_hash[1]),
    .slot_in_hash_first (lane_slot_in_hash_first[1]),
    .slot_in_hash_epoch (lane_slot_in_hash_epoch[1]),
    .slot_out_valid     (lane_slot_out_valid[1]),
    .slot_out_text      (lane_slot_out_text[255:128]),
    .step_valid         (lane_step_valid[1]),
    .step_stream        (lane_step_stream[5:3]),
    .step_epoch         (lane_step_epoch[3:2]),
    .step_sched         (lane_step_sched[7:4]),
    .step_own           (lane_step_own[1]),
    .step_first         (lane_step_first[1]),
    .step_poison        (lane_step_poison[1]),
    .bank_write         (lane_bank_write[1]),
    .bank_select        (lane_bank_select[3:2]),
    .bank_addr          (lane_bank_addr[13:7]),
    .bank_data          (lane_bank_data[255:128]),
    .bank_ready         (lane_bank_ready[1]),
    .hash_req           (lane_hash_req[1]),
    .hash_kind          (lane_hash_kind[1]),
    .hash_addr          (lane_hash_addr[9:5]),
    .hash_valid         (lane_hash_valid[1]),
    .hash_data          (lane_hash_data[63:32]),
    .hash_count         (lane_hash_count[17:9]),
    .hash_poison        (lane_hash_poison[1]),
    .test_mode          (test_mode),
    .test_clk_0         (test_clk_0),
    .test_clk_1         (test_clk_1),
    .test_clk_2         (test_clk_2),
    .test_clk_3         (test_clk_3),
    .scan_en            (scan_en),
    .scan_in            (scan_in[31:16]),
    .scan_out           (scan_out_ungated[31:16]),
    .mbist_en           (mbist_en),
    .mbist_start        (lane_mbist_start[1]),
    .mbist_done         (lane_mbist_done[1]),
    .mbist_fail         (lane_mbist_fail[1])
  );

  ide_lane u_lane_2 (
    .core_clk           (core_clk),
    .core_rst_n         (lane_rst_n[2]),
    .slot_in_valid      (lane_slot_in_valid[2]),
    .slot_in_text       (lane_slot_in_text[383:256]),
    .slot_in_ctr_in     (lane_slot_in_ctr_in[287:192]),
    .slot_in_ctr_out    (lane_slot_in_ctr_out[287:192]),
    .slot_in_use_in     (lane_slot_in_use_in[2]),
    .slot_in_use_out    (lane_slot_in_use_out[2]),
    .slot_in_sched_in   (lane_slot_in_sched_in[2]),
    .slot_in_sched_out  (lane_slot_in_sched_out[11:8]),
    .slot_in_hash       (lane_slot_in_hash[2]),
    .slot_in_hash_first (lane_slot_in_hash_first[2]),
    .slot_in_hash_epoch (lane_slot_in_hash_epoch[2]),
    .slot_out_valid     (lane_slot_out_valid[2]),
    .slot_out_text      (lane_slot_out_text[383:256]),
    .step_valid         (lane_step_valid[2]),
    .step_stream        (lane_step_stream[8:6]),
    .step_epoch         (lane_step_epoch[5:4]),
    .step_sched         (lane_step_sched[11:8]),
    .step_own           (lane_step_own[2]),
    .step_first         (lane_step_first[2]),
    .step_poison        (lane_step_poison[2]),
    .bank_write         (lane_bank_write[2]),
    .bank_select        (lane_bank_select[5:4]),
    .bank_addr          (lane_bank_addr[20:14]),
    .bank_data          (lane_bank_data[383:256]),
    .bank_ready         (lane_bank_ready[2]),
    .hash_req           (lane_hash_req[2]),
    .hash_kind          (lane_hash_kind[2]),
    .hash_addr          (lane_hash_addr[14:10]),
    .hash_valid         (lane_hash_valid[2]),
    .hash_data          (lane_hash_data[95:64]),
    .hash_count         (lane_hash_count[26:18]),
    .hash_poison        (lane_hash_poison[2]),
    .test_mode          (test_mode),
    .test_clk_0         (test_clk_0),
    .test_clk_1         (test_clk_1),
    .test_clk_2         (test_clk_2),
    .test_clk_3         (test_clk_3),
    .scan_en            (scan_en),
    .scan_in            (scan_in[47:32]),
    .scan_out           (scan_out_ungated[47:32]),
    .mbist_en           (mbist_en),
    .mbist_start        (lane_mbist_start[2]),
    .mbist_done         (lane_mbist_done[2]),
    .mbist_fail         (lane_mbist_fail[2])
  );

  ide_lane u_lane_3 (
    .core_clk           (core_clk),
    .core_rst_n         (lane_rst_n[3]),
    .slot_in_valid      (lane_slot_in_valid[3]),
    .slot_in_text       (lane_slot_in_text[511:384]),
    .slot_in_ctr_in     (lane_slot_in_ctr_in[383:288]),
    .slot_in_ctr_out    (lane_slot_in_ctr_out[383:288]),
    .slot_in_use_in     (lane_slot_in_use_in[3]),
    .slot_in_use_out    (lane_slot_in_use_out[3]),
    .slot_in_sched_in   (lane_slot_in_sched_in[3]),
    .slot_in_sched_out  (lane_slot_in_sched_out[15:12]),
    .slot_in_hash       (lane_slot_in_hash[3]),
    .slot_in_hash_first (lane_slot_in_hash_first[3]),
    .slot_in_hash_epoch (lane_slot_in_hash_epoch[3]),
    .slot_out_valid     (lane_slot_out_valid[3]),
    .slot_out_text      (lane_slot_out_text[511:384]),
    .step_valid         (lane_step_valid[3]),
    .step_stream        (lane_step_stream[11:9]),
    .step_epoch         (lane_step_epoch[7:6]),
    .step_sched         (lane_step_sched[15:12]),
    .step_own           (lane_step_own[3]),
    .step_first         (lane_step_first[3]),
    .step_poison        (lane_step_poison[3]),
    .bank_write         (lane_bank_write[3]),
    .bank_select        (lane_bank_select[7:6]),
    .bank_addr          (lane_bank_addr[27:21]),
    .bank_data          (lane_bank_data[511:384]),
    .bank_ready         (lane_bank_ready[3]),
    .hash_req           (lane_hash_req[3]),
    .hash_kind          (lane_hash_kind[3]),
    .hash_addr          (lane_hash_addr[19:15]),
    .hash_valid         (lane_hash_valid[3]),
    .hash_data          (lane_hash_data[127:96]),
    .hash_count         (lane_hash_count[35:27]),
    .hash_poison        (lane_hash_poison[3]),
    .test_mode          (test_mode),
    .test_clk_0         (test_clk_0),
    .test_clk_1         (test_clk_1),
    .test_clk_2         (test_clk_2),
    .test_clk_3         (test_clk_3),
    .scan_en            (scan_en),
    .scan_in            (scan_in[63:48]),
    .scan_out           (scan_out_ungated[63:48]),
    .mbist_en           (mbist_en),
    .mbist_start        (lane_mbist_start[3]),
    .mbist_done         (lane_mbist_done[3]),
    .mbist_fail         (lane_mbist_fail[3])
  );

  ide_lane u_lane_4 (
    .core_clk           (core_clk),
    .core_rst_n         (lane_rst_n[0]),
    .slot_in_valid      (lane_slot_in_valid[4]),
    .slot_in_text       (lane_slot_in_text[639:512]),
    .slot_in_ctr_in     (lane_slot_in_ctr_in[479:384]),
    .slot_in_ctr_out    (lane_slot_in_ctr_out[479:384]),
    .slot_in_use_in     (lane_slot_in_use_in[4]),
    .slot_in_use_out    (lane_slot_in_use_out[4]),
    .slot_in_sched_in   (lane_slot_in_sched_in[4]),
    .slot_in_sched_out  (lane_slot_in_sched_out[19:16]),
    .slot_in_hash       (lane_slot_in_hash[4]),
    .slot_in_hash_first (lane_slot_in_hash_first[4]),
    .slot_in_hash_epoch (lane_slot_in_hash_epoch[4]),
    .slot_out_valid     (lane_slot_out_valid[4]),
    .slot_out_text      (lane_slot_out_text[639:512]),
    .step_valid         (lane_step_valid[0]),
    .step_stream        (lane_step_stream[2:0]),
    .step_epoch         (lane_step_epoch[1:0]),
    .step_sched         (lane_step_sched[3:0]),
    .step_own           (lane_step_own[4]),
    .step_first         (lane_step_first[0]),
    .step_poison        (lane_step_poison[0]),
    .bank_write         (lane_bank_write[0]),
    .bank_select        (lane_bank_select[1:0]),
    .bank_addr          (lane_bank_addr[6:0]),
    .bank_data          (lane_bank_data[127:0]),
    .bank_ready         (lane_bank_ready[4]),
    .hash_req           (lane_hash_req[4]),
    .hash_kind          (lane_hash_kind[0]),
    .hash_addr          (lane_hash_addr[4:0]),
    .hash_valid         (lane_hash_valid[4]),
    .hash_data          (lane_hash_data[159:128]),
    .hash_count         (lane_hash_count[44:36]),
    .hash_poison        (lane_hash_poison[4]),
    .test_mode          (test_mode),
    .test_clk_0         (test_clk_0),
    .test_clk_1         (test_clk_1),
    .test_clk_2         (test_clk_2),
    .test_clk_3         (test_clk_3),
    .scan_en            (scan_en),
    .scan_in            (scan_in[79:64]),
    .scan_out           (scan_out_ungated[79:64]),
    .mbist_en           (mbist_en),
    .mbist_start        (lane_mbist_start[0]),
    .mbist_done         (lane_mbist_done[4]),
    .mbist_fail         (lane_mbist_fail[4])
  );

  ide_lane u_lane_5 (
    .core_clk           (core_clk),
    .core_rst_n         (lane_rst_n[1]),
    .slot_in_valid      (lane_slot_in_valid[5]),
    .slot_in_text       (lane_slot_in_text[767:640]),
    .slot_in_ctr_in     (lane_slot_in_ctr_in[575:480]),
    .slot_in_ctr_out    (lane_slot_in_ctr_out[575:480]),
    .slot_in_use_in     (lane_slot_in_use_in[5]),
    .slot_in_use_out    (lane_slot_in_use_out[5]),
    .slot_in_sched_in   (lane_slot_in_sched_in[5]),
    .slot_in_sched_out  (lane_slot_in_sched_out[23:20]),
    .slot_in_hash       (lane_slot_in_hash[5]),
    .slot_in_hash_first (lane_slot_in_hash_first[5]),
    .slot_in_hash_epoch (lane_slot_in_hash_epoch[5]),
    .slot_out_valid     (lane_slot_out_valid[5]),
    .slot_out_text      (lane_slot_out_text[767:640]),
    .step_valid         (lane_step_valid[1]),
    .step_stream        (lane_step_stream[5:3]),
    .step_epoch         (lane_step_epoch[3:2]),
    .step_sched         (lane_step_sched[7:4]),
    .step_own           (lane_step_own[5]),
    .step_first         (lane_step_first[1]),
    .step_poison        (lane_step_poison[1]),
    .bank_write         (lane_bank_write[1]),
    .bank_select        (lane_bank_select[3:2]),
    .bank_addr          (lane_bank_addr[13:7]),
    .bank_data          (lane_bank_data[255:128]),
    .bank_ready         (lane_bank_ready[5]),
    .hash_req           (lane_hash_req[5]),
    .hash_kind          (lane_hash_kind[1]),
    .hash_addr          (lane_hash_addr[9:5]),
    .hash_valid         (lane_hash_valid[5]),
    .hash_data          (lane_hash_data[191:160]),
    .hash_count         (lane_hash_count[53:45]),
    .hash_poison        (lane_hash_poison[5]),
    .test_mode          (test_mode),
    .test_clk_0         (test_clk_0),
    .test_clk_1         (test_clk_1),
    .test_clk_2         (test_clk_2),
    .test_clk_3         (test_clk_3),
    .scan_en            (scan_en),
    .scan_in            (scan_in[95:80]),
    .scan_out           (scan_out_ungated[95:80]),
    .mbist_en           (mbist_en),
    .mbist_start        (lane_mbist_start[1]),
    .mbist_done         (lane_mbist_done[5]),
    .mbist_fail         (lane_mbist_fail[5])
  );

  ide_lane u_lane_6 (
    .core_clk           (core_clk),
    .core_rst_n         (lane_rst_n[2]),
    .slot_in_valid      (lane_slot_in_valid[6]),
    .slot_in_text       (lane_slot_in_text[895:768]),
    .slot_in_ctr_in     (lane_slot_in_ctr_in[671:576]),
    .slot_in_ctr_out    (lane_slot_in_ctr_out[671:576]),
    .slot_in_use_in     (lane_slot_in_use_in[6]),
    .slot_in_use_out    (lane_slot_in_use_out[6]),
    .slot_in_sched_in   (lane_slot_in_sched_in[6]),
    .slot_in_sched_out  (lane_slot_in_sched_out[27:24]),
    .slot_in_hash       (lane_slot_in_hash[6]),
    .slot_in_hash_first (lane_slot_in_hash_first[6]),
    .slot_in_hash_epoch (lane_slot_in_hash_epoch[6]),
    .slot_out_valid     (lane_slot_out_valid[6]),
    .slot_out_text      (lane_slot_out_text[895:768]),
    .step_valid         (lane_step_valid[2]),
    .step_stream        (lane_step_stream[8:6]),
    .step_epoch         (lane_step_epoch[5:4]),
    .step_sched         (lane_step_sched[11:8]),
    .step_own           (lane_step_own[6]),
    .step_first         (lane_step_first[2]),
    .step_poison        (lane_step_poison[2]),
    .bank_write         (lane_bank_write[2]),
    .bank_select        (lane_bank_select[5:4]),
    .bank_addr          (lane_bank_addr[20:14]),
    .bank_data          (lane_bank_data[383:256]),
    .bank_ready         (lane_bank_ready[6]),
    .hash_req           (lane_hash_req[6]),
    .hash_kind          (lane_hash_kind[2]),
    .hash_addr          (lane_hash_addr[14:10]),
    .hash_valid         (lane_hash_valid[6]),
    .hash_data          (lane_hash_data[223:192]),
    .hash_count         (lane_hash_count[62:54]),
    .hash_poison        (lane_hash_poison[6]),
    .test_mode          (test_mode),
    .test_clk_0         (test_clk_0),
    .test_clk_1         (test_clk_1),
    .test_clk_2         (test_clk_2),
    .test_clk_3         (test_clk_3),
    .scan_en            (scan_en),
    .scan_in            (scan_in[111:96]),
    .scan_out           (scan_out_ungated[111:96]),
    .mbist_en           (mbist_en),
    .mbist_start        (lane_mbist_start[2]),
    .mbist_done         (lane_mbist_done[6]),
    .mbist_fail         (lane_mbist_fail[6])
  );

  ide_lane u_lane_7 (
    .core_clk           (core_clk),
    .core_rst_n         (lane_rst_n[3]),
    .slot_in_valid      (lane_slot_in_valid[7]),
    .slot_in_text       (lane_slot_in_text[1023:896]),
    .slot_in_ctr_in     (lane_slot_in_ctr_in[767:672]),
    .slot_in_ctr_out    (lane_slot_in_ctr_out[767:672]),
    .slot_in_use_in     (lane_slot_in_use_in[7]),
    .slot_in_use_out    (lane_slot_in_use_out[7]),
    .slot_in_sched_in   (lane_slot_in_sched_in[7]),
    .slot_in_sched_out  (lane_slot_in_sched_out[31:28]),
    .slot_in_hash       (lane_slot_in_hash[7]),
    .slot_in_hash_first (lane_slot_in_hash_first[7]),
    .slot_in_hash_epoch (lane_slot_in_hash_epoch[7]),
    .slot_out_valid     (lane_slot_out_valid[7]),
    .slot_out_text      (lane_slot_out_text[1023:896]),
    .step_valid         (lane_step_valid[3]),
    .step_stream        (lane_step_stream[11:9]),
    .step_epoch         (lane_step_epoch[7:6]),
    .step_sched         (lane_step_sched[15:12]),
    .step_own           (lane_step_own[7]),
    .step_first         (lane_step_first[3]),
    .step_poison        (lane_step_poison[3]),
    .bank_write         (lane_bank_write[3]),
    .bank_select        (lane_bank_select[7:6]),
    .bank_addr          (lane_bank_addr[27:21]),
    .bank_data          (lane_bank_data[511:384]),
    .bank_ready         (lane_bank_ready[7]),
    .hash_req           (lane_hash_req[7]),
    .hash_kind          (lane_hash_kind[3]),
    .hash_addr          (lane_hash_addr[19:15]),
    .hash_valid         (lane_hash_valid[7]),
    .hash_data          (lane_hash_data[255:224]),
    .hash_count         (lane_hash_count[71:63]),
    .hash_poison        (lane_hash_poison[7]),
    .test_mode          (test_mode),
    .test_clk_0         (test_clk_0),
    .test_clk_1         (test_clk_1),
    .test_clk_2         (test_clk_2),
    .test_clk_3         (test_clk_3),
    .scan_en            (scan_en),
    .scan_in            (scan_in[127:112]),
    .scan_out           (scan_out_ungated[127:112]),
    .mbist_en           (mbist_en),
    .mbist_start        (lane_mbist_start[3]),
    .mbist_done         (lane_mbist_done[7]),
    .mbist_fail         (lane_mbist_fail[7])
  );

endmodule
