module jd_top #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic        smp_last,
  input  logic [47:0] smp_data,

  input  logic        est_valid,
  output logic        est_ready,
  input  logic        est_last,
  input  logic [31:0] est_data,

  output logic        sym_valid,
  input  logic        sym_ready,
  output logic        sym_last,
  output logic [63:0] sym_data,

  input  logic        pwr_off_req,
  output logic        pwr_off_ack,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic ring_domain_rst_n;

  jd_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  jd_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ring_domain_rst_n)
  );

  // sample input
  logic [1:0]  bank_release;
  logic [1:0]  bank_full;
  logic [1:0]  sample_write;
  logic [8:0]  sample_address;
  logic [63:0] sample_data;
  logic        sample_framing_error;

  jd_top_sample_in u_sample_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_last      (smp_last),
    .smp_data      (smp_data),
    .bank_release  (bank_release),
    .bank_full     (bank_full),
    .bank_write    (sample_write),
    .write_address (sample_address),
    .write_data    (sample_data),
    .framing_error (sample_framing_error)
  );

  // estimate input and settings snapshot
  logic         snapshot_idle;
  logic         snapshot_start;
  logic         snapshot_loaded;
  logic         snapshot_request;
  logic         snapshot_acknowledge;
  logic         ring_core_released;
  logic [543:0] snapshot_hold;
  logic [543:0] settings;
  logic         builder_done;
  logic         estimates_complete;
  logic [15:0]  active_mask;
  logic         estimate_write;
  logic [7:0]   estimate_write_address;
  logic [31:0]  estimate_write_data;
  logic         estimate_framing_error;

  jd_top_estimate_in u_estimate_in (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .est_valid      (est_valid),
    .est_ready      (est_ready),
    .est_last       (est_last),
    .est_data       (est_data),
    .snapshot_idle  (snapshot_idle),
    .snapshot_start (snapshot_start),
    .builder_done   (builder_done),
    .field_complete (estimates_complete),
    .active_mask    (active_mask),
    .estimate_write (estimate_write),
    .write_address  (estimate_write_address),
    .write_data     (estimate_write_data),
    .framing_error  (estimate_framing_error)
  );

  jd_top_snapshot #(
    .WIDTH (544)
  ) u_snapshot (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (snapshot_start),
    .idle             (snapshot_idle),
    .loaded           (snapshot_loaded),
    .request          (snapshot_request),
    .ring_acknowledge (snapshot_acknowledge),
    .ring_core_released (ring_core_released),
    .hold_data        (snapshot_hold),
    .settings         (settings)
  );

  // response builder
  logic        builder_read;
  logic [7:0]  builder_address;
  logic [31:0] estimate_read_data;
  logic        builder_write;
  logic        builder_select;
  logic [7:0]  builder_write_address;
  logic [63:0] builder_write_data;
  logic        builder_grant;
  logic        built;
  logic [2:0]  built_shift;
  logic [15:0] built_mask;
  logic [31:0] built_weights;
  logic        gain_pop;
  logic [15:0] gain_head;
  logic [20:0] energy_head;
  logic        admit;

  jd_top_builder u_builder (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .field_complete   (estimates_complete),
    .snapshot_loaded  (snapshot_loaded),
    .chips            (settings[543:32]),
    .weights          (settings[31:0]),
    .active_mask      (active_mask),
    .estimate_read    (builder_read),
    .estimate_address (builder_address),
    .estimate_data    (estimate_read_data),
    .write_request    (builder_write),
    .write_select     (builder_select),
    .write_address    (builder_write_address),
    .write_data       (builder_write_data),
    .write_grant      (builder_grant),
    .done             (builder_done),
    .built            (built),
    .admit            (admit),
    .field_shift      (built_shift),
    .field_mask       (built_mask),
    .field_weights    (built_weights),
    .gain_pop         (gain_pop),
    .gain_head        (gain_head),
    .energy_head      (energy_head)
  );

  jd_sram_256x32 u_estimates (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (estimate_write | builder_read),
    .write      (estimate_write),
    .address    (estimate_write ? estimate_write_address : builder_address),
    .write_data (estimate_write_data),
    .write_mask ('1),
    .read_data  (estimate_read_data)
  );

  // power sequencer and admission
  logic       allow;
  logic       four_stage;
  logic       chain_four;
  logic       chain_empty;
  logic       isolate;
  logic       core_release;
  logic       attach_request;
  logic       detach_request;
  logic       ring_joined;
  logic       ring_release;
  logic       ring_bypassed;
  logic       joined;
  logic       admit_parity;
  logic [5:0] shift_by_parity;
  logic       tap_done;
  logic [1:0] credit_return;
  logic       stage0_busy;

  jd_top_power_seq u_power_seq (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pwr_off_req    (pwr_off_req),
    .pwr_off_ack    (pwr_off_ack),
    .chain_empty    (chain_empty),
    .allow          (allow),
    .four_stage     (four_stage),
    .isolate        (isolate),
    .core_release   (core_release),
    .attach_request (attach_request),
    .detach_request (detach_request),
    .ring_joined    (ring_joined),
    .ring_bypassed  (ring_bypassed),
    .joined         (joined)
  );

  jd_top_admission u_admission (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .stage0_busy     (stage0_busy),
    .bank_full       (bank_full),
    .built           (built),
    .built_shift     (built_shift),
    .allow           (allow),
    .four_stage      (four_stage),
    .tap_done        (tap_done),
    .credit_return   (credit_return),
    .admit           (admit),
    .admit_parity    (admit_parity),
    .chain_four      (chain_four),
    .chain_empty     (chain_empty),
    .shift_by_parity (shift_by_parity)
  );

  // stage 0: link output and matched filter
  logic        field_done;
  logic        field_parity;
  logic [2:0]  field_shift;
  logic        filter_start;
  logic        link_response_read;
  logic        link_response_select;
  logic [7:0]  link_response_address;
  logic        filter_response_read;
  logic        filter_response_select;
  logic [7:0]  filter_response_address;
  logic [63:0] response_read_data [2];
  logic        filter_bank_read;
  logic [8:0]  filter_bank_address;
  logic        link_bank_read;
  logic [8:0]  link_bank_address;
  logic [63:0] input_read_data [2];
  logic [47:0] bank_data;
  logic        even_full;
  logic        odd_full;
  logic        even_pop;
  logic        odd_pop;
  logic [31:0] even_head;
  logic [31:0] odd_head;

  logic        link_valid;
  logic        link_ready;
  logic [1:0]  link_kind;
  logic        link_last;
  logic [63:0] link_data;

  jd_top_link_out u_link_out (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .admit            (admit),
    .admit_parity     (admit_parity),
    .admit_four       (four_stage),
    .admit_shift      (built_shift),
    .admit_mask       (built_mask),
    .admit_weights    (built_weights),
    .busy             (stage0_busy),
    .field_done       (field_done),
    .field_parity     (field_parity),
    .field_shift      (field_shift),
    .filter_start     (filter_start),
    .response_read    (link_response_read),
    .response_select  (link_response_select),
    .response_address (link_response_address),
    .response_data0   (response_read_data[0]),
    .response_data1   (response_read_data[1]),
    .gain_pop         (gain_pop),
    .gain_head        (gain_head),
    .energy_head      (energy_head),
    .filter_bank_read (filter_bank_read),
    .bank_read        (link_bank_read),
    .bank_address     (link_bank_address),
    .bank_data        (bank_data),
    .even_full        (even_full),
    .odd_full         (odd_full),
    .even_pop         (even_pop),
    .odd_pop          (odd_pop),
    .even_head        (even_head),
    .odd_head         (odd_head),
    .up_valid         (link_valid),
    .up_ready         (link_ready),
    .up_kind          (link_kind),
    .up_last          (link_last),
    .up_data          (link_data)
  );

  jd_top_matched_filter #(
    .LANES (LANES)
  ) u_matched_filter (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .field_start      (filter_start),
    .field_parity     (field_parity),
    .field_shift      (field_shift),
    .response_read    (filter_response_read),
    .response_select  (filter_response_select),
    .response_address (filter_response_address),
    .response_data0   (response_read_data[0]),
    .response_data1   (response_read_data[1]),
    .bank_read        (filter_bank_read),
    .bank_address     (filter_bank_address),
    .bank_data        (bank_data),
    .even_full        (even_full),
    .odd_full         (odd_full),
    .even_pop         (even_pop),
    .odd_pop          (odd_pop),
    .even_head        (even_head),
    .odd_head         (odd_head)
  );

  // input banks: the sample input fills one while stage 0 reads the other
  logic       stage0_bank_read;
  logic [8:0] stage0_bank_address;

  assign stage0_bank_read = filter_bank_read | link_bank_read;
  assign stage0_bank_address = filter_bank_read ? filter_bank_address : link_bank_address;
  assign bank_release = {field_done & field_parity, field_done & ~field_parity};
  assign bank_data = field_parity ? input_read_data[1][47:0] : input_read_data[0][47:0];

  jd_sram_512x64 u_input0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sample_write[0] | (stage0_bank_read & ~field_parity)),
    .write      (sample_write[0]),
    .address    (sample_write[0] ? sample_address : stage0_bank_address),
    .write_data (sample_data),
    .write_mask ('1),
    .read_data  (input_read_data[0])
  );

  jd_sram_512x64 u_input1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sample_write[1] | (stage0_bank_read & field_parity)),
    .write      (sample_write[1]),
    .address    (sample_write[1] ? sample_address : stage0_bank_address),
    .write_data (sample_data),
    .write_mask ('1),
    .read_data  (input_read_data[1])
  );

  // response halves: reads first, the builder's writes fill the free cycles
  logic [1:0] response_read;
  logic [7:0] response_read_address;
  logic [1:0] response_write;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      response_read[s] = (filter_response_read && (filter_response_select == s[0])) || (link_response_read && (link_response_select == s[0]));
      response_write[s] = builder_write && (builder_select == s[0]) && !response_read[s];
    end
  end

  assign response_read_address = filter_response_read ? filter_response_address : link_response_address;
  assign builder_grant = |response_write;

  jd_sram_256x64 u_resp0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (response_read[0] | response_write[0]),
    .write      (response_write[0]),
    .address    (response_write[0] ? builder_write_address : response_read_address),
    .write_data (builder_write_data),
    .write_mask ('1),
    .read_data  (response_read_data[0])
  );

  jd_sram_256x64 u_resp1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (response_read[1] | response_write[1]),
    .write      (response_write[1]),
    .address    (response_write[1] ? builder_write_address : response_read_address),
    .write_data (builder_write_data),
    .write_mask ('1),
    .read_data  (response_read_data[1])
  );

  // isolation and stage 3 and 4 resets
  logic isolated;
  logic clamp_enable;
  logic ring_clamp_enable;
  logic stage34_rst_n;
  logic stage34_ring_rst_n;

  assign isolated = isolate & ~scan_mode;
  assign clamp_enable = ~isolated;
  assign ring_clamp_enable = ring_joined | scan_mode;
  assign stage34_rst_n = rst_n & (core_release | scan_mode);
  assign stage34_ring_rst_n = ring_rst_n & (ring_release | scan_mode);

  // stage chain
  logic        s1_dn_valid;
  logic        s1_dn_ready;
  logic [1:0]  s1_dn_kind;
  logic        s1_dn_last;
  logic [63:0] s1_dn_data;
  logic        s2_dn_valid;
  logic        s2_dn_ready;
  logic [1:0]  s2_dn_kind;
  logic        s2_dn_last;
  logic [63:0] s2_dn_data;
  logic        s3_up_ready;
  logic        s3_dn_valid;
  logic        s3_dn_ready;
  logic [1:0]  s3_dn_kind;
  logic        s3_dn_last;
  logic [63:0] s3_dn_data;

  logic        s2_tap_valid;
  logic        s2_tap_last;
  logic [15:0] s2_tap_data;
  logic        s4_tap_valid;
  logic        s4_tap_last;
  logic [15:0] s4_tap_data;
  logic        s4_tap_valid_clamped;
  logic        s4_tap_last_clamped;
  logic [15:0] s4_tap_data_clamped;

  logic        node_valid;
  logic [7:0]  node_data;
  logic        s1_ring_valid;
  logic [7:0]  s1_ring_data;
  logic        s2_ring_valid;
  logic [7:0]  s2_ring_data;
  logic        s3_ring_in_valid;
  logic        s3_ring_valid;
  logic [7:0]  s3_ring_data;
  logic        s4_ring_valid;
  logic [7:0]  s4_ring_data;
  logic        s4_ring_valid_clamped;
  logic [7:0]  s4_ring_data_clamped;

  logic [3:0]  s1_scan_out;
  logic [3:0]  s2_scan_out;
  logic [3:0]  s3_scan_out;
  logic [3:0]  s4_scan_out;

  jd_stage u_stage1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .stage_id       (3'd1),
    .up_valid       (link_valid),
    .up_ready       (link_ready),
    .up_kind        (link_kind),
    .up_last        (link_last),
    .up_data        (link_data),
    .dn_valid       (s1_dn_valid),
    .dn_ready       (s1_dn_ready),
    .dn_kind        (s1_dn_kind),
    .dn_last        (s1_dn_last),
    .dn_data        (s1_dn_data),
    .tap_valid      (),
    .tap_last       (),
    .tap_data       (),
    .ring_in_valid  (node_valid),
    .ring_in_data   (node_data),
    .ring_out_valid (s1_ring_valid),
    .ring_out_data  (s1_ring_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (s1_scan_out)
  );

  jd_stage u_stage2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .stage_id       (3'd2),
    .up_valid       (s1_dn_valid),
    .up_ready       (s1_dn_ready),
    .up_kind        (s1_dn_kind),
    .up_last        (s1_dn_last),
    .up_data        (s1_dn_data),
    .dn_valid       (s2_dn_valid),
    .dn_ready       (s2_dn_ready),
    .dn_kind        (s2_dn_kind),
    .dn_last        (s2_dn_last),
    .dn_data        (s2_dn_data),
    .tap_valid      (s2_tap_valid),
    .tap_last       (s2_tap_last),
    .tap_data       (s2_tap_data),
    .ring_in_valid  (s1_ring_valid),
    .ring_in_data   (s1_ring_data),
    .ring_out_valid (s2_ring_valid),
    .ring_out_data  (s2_ring_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (s1_scan_out),
    .scan_out       (s2_scan_out)
  );

  jd_stage u_stage3 (
    .clk            (clk),
    .rst_n          (stage34_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (stage34_ring_rst_n),
    .stage_id       (3'd3),
    .up_valid       (s2_dn_valid),
    .up_ready       (s3_up_ready),
    .up_kind        (s2_dn_kind),
    .up_last        (s2_dn_last),
    .up_data        (s2_dn_data),
    .dn_valid       (s3_dn_valid),
    .dn_ready       (s3_dn_ready),
    .dn_kind        (s3_dn_kind),
    .dn_last        (s3_dn_last),
    .dn_data        (s3_dn_data),
    .tap_valid      (),
    .tap_last       (),
    .tap_data       (),
    .ring_in_valid  (s3_ring_in_valid),
    .ring_in_data   (s2_ring_data),
    .ring_out_valid (s3_ring_valid),
    .ring_out_data  (s3_ring_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (s2_scan_out),
    .scan_out       (s3_scan_out)
  );

  jd_stage u_stage4 (
    .clk            (clk),
    .rst_n          (stage34_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (stage34_ring_rst_n),
    .stage_id       (3'd4),
    .up_valid       (s3_dn_valid),
    .up_ready       (s3_dn_ready),
    .up_kind        (s3_dn_kind),
    .up_last        (s3_dn_last),
    .up_data        (s3_dn_data),
    .dn_valid       (),
    .dn_ready       (1'b1),
    .dn_kind        (),
    .dn_last        (),
    .dn_data        (),
    .tap_valid      (s4_tap_valid),
    .tap_last       (s4_tap_last),
    .tap_data       (s4_tap_data),
    .ring_in_valid  (s3_ring_valid),
    .ring_in_data   (s3_ring_data),
    .ring_out_valid (s4_ring_valid),
    .ring_out_data  (s4_ring_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (s3_scan_out),
    .scan_out       (s4_scan_out)
  );

  // clamps on the switched stages
  jd_clamp_or u_clamp_stage3_up_ready (
    .data_in    (s3_up_ready),
    .force_high (isolated),
    .data_out   (s2_dn_ready)
  );

  jd_clamp_and u_clamp_stage4_tap_valid (
    .data_in  (s4_tap_valid),
    .enable   (clamp_enable),
    .data_out (s4_tap_valid_clamped)
  );

  jd_clamp_and u_clamp_stage4_tap_last (
    .data_in  (s4_tap_last),
    .enable   (clamp_enable),
    .data_out (s4_tap_last_clamped)
  );

  for (genvar i = 0; i < 16; i++) begin : g_clamp_stage4_tap_data
    jd_clamp_and u_clamp_stage4_tap_data (
      .data_in  (s4_tap_data[i]),
      .enable   (clamp_enable),
      .data_out (s4_tap_data_clamped[i])
    );
  end

  // scan outputs are held low outside test mode, so they never show a flop
  // that reset does not reach, and stay clamped while stages 3 and 4 are off
  for (genvar i = 0; i < 4; i++) begin : g_clamp_stage4_scan_out
    jd_clamp_and u_clamp_stage4_scan_out (
      .data_in  (s4_scan_out[i]),
      .enable   (scan_mode),
      .data_out (scan_out[i])
    );
  end

  jd_clamp_and u_clamp_stage4_ring_valid (
    .data_in  (s4_ring_valid),
    .enable   (ring_clamp_enable),
    .data_out (s4_ring_valid_clamped)
  );

  for (genvar i = 0; i < 8; i++) begin : g_clamp_stage4_ring_data
    jd_clamp_and u_clamp_stage4_ring_data (
      .data_in  (s4_ring_data[i]),
      .enable   (ring_clamp_enable),
      .data_out (s4_ring_data_clamped[i])
    );
  end

  // ring: top node, bypass of stages 3 and 4
  logic        status_request;
  logic        status_acknowledge;
  logic [20:0] status_hold;

  jd_top_ring_node u_ring_node (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_domain_rst_n),
    .core_rst_n           (rst_n),
    .scan_en              (scan_en),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .node_valid           (node_valid),
    .node_data            (node_data),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_hold        (snapshot_hold),
    .status_request       (status_request),
    .status_acknowledge   (status_acknowledge),
    .status_hold          (status_hold),
    .core_released        (ring_core_released)
  );

  jd_top_ring_bypass u_ring_bypass (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_domain_rst_n),
    .attach_request (attach_request),
    .detach_request (detach_request),
    .joined         (ring_joined),
    .ring_release   (ring_release),
    .bypassed       (ring_bypassed),
    .stage2_valid   (s2_ring_valid),
    .stage2_data    (s2_ring_data),
    .stage4_valid   (s4_ring_valid_clamped),
    .stage4_data    (s4_ring_data_clamped),
    .stage3_valid   (s3_ring_in_valid),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // symbol tap and output buffer
  logic        tap_valid;
  logic        tap_last;
  logic [15:0] tap_data;
  logic [1:0]  output_enable;
  logic [1:0]  output_write;
  logic [7:0]  output_write_address;
  logic [63:0] output_write_data;
  logic [63:0] output_write_mask;
  logic [7:0]  output_read_address;
  logic [63:0] output_read_data [2];
  logic        field_sent;

  jd_top_tap_bypass u_tap_bypass (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .select_four  (chain_four),
    .stage2_valid (s2_tap_valid),
    .stage2_last  (s2_tap_last),
    .stage2_data  (s2_tap_data),
    .stage4_valid (s4_tap_valid_clamped),
    .stage4_last  (s4_tap_last_clamped),
    .stage4_data  (s4_tap_data_clamped),
    .tap_valid    (tap_valid),
    .tap_last     (tap_last),
    .tap_data     (tap_data)
  );

  jd_top_output u_output (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .tap_valid       (tap_valid),
    .tap_last        (tap_last),
    .tap_data        (tap_data),
    .shift_by_parity (shift_by_parity),
    .tap_done        (tap_done),
    .buffer_enable   (output_enable),
    .buffer_write    (output_write),
    .write_address   (output_write_address),
    .write_data      (output_write_data),
    .write_mask      (output_write_mask),
    .read_address    (output_read_address),
    .read_data0      (output_read_data[0]),
    .read_data1      (output_read_data[1]),
    .sym_valid       (sym_valid),
    .sym_ready       (sym_ready),
    .sym_last        (sym_last),
    .sym_data        (sym_data),
    .credit_return   (credit_return),
    .field_sent      (field_sent)
  );

  jd_sram_256x64 u_output0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (output_enable[0]),
    .write      (output_write[0]),
    .address    (output_write[0] ? output_write_address : output_read_address),
    .write_data (output_write_data),
    .write_mask (output_write_mask),
    .read_data  (output_read_data[0])
  );

  jd_sram_256x64 u_output1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (output_enable[1]),
    .write      (output_write[1]),
    .address    (output_write[1] ? output_write_address : output_read_address),
    .write_data (output_write_data),
    .write_mask (output_write_mask),
    .read_data  (output_read_data[1])
  );

  // status copy for the ring node
  jd_top_status u_status (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .field_sent             (field_sent),
    .admit_two_stage        (admit & ~four_stage),
    .pwr_off_ack            (pwr_off_ack),
    .joined                 (joined),
    .four_stage             (four_stage),
    .sample_framing_error   (sample_framing_error),
    .estimate_framing_error (estimate_framing_error),
    .request                (status_request),
    .ring_acknowledge       (status_acknowledge),
    .ring_core_released     (ring_core_released),
    .hold                   (status_hold)
  );

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!core_rst_n) !(sample_write[0] && stage0_bank_read && !field_parity));
  assert property (@(posedge clk) disable iff (!core_rst_n) !(sample_write[1] && stage0_bank_read && field_parity));
  assert property (@(posedge clk) disable iff (!core_rst_n) !(filter_response_read && link_response_read));
  assert property (@(posedge clk) disable iff (!core_rst_n) !(estimate_write && builder_read));
`endif

endmodule
