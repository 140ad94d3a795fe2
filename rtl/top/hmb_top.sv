// Top level of Chixoy-HMB with its band units, spine relays, eight slices and register ring
module hmb_top
  import hmb_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  ring_clk,
  input  logic                  core_rst_n,
  input  logic                  ring_rst_n,

  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out,

  input  logic                  fab_req_valid,
  output logic                  fab_req_ready,
  input  logic                  fab_req_write,
  input  logic [11:0]           fab_req_id,
  input  logic [45:0]           fab_req_addr,
  input  logic [511:0]          fab_req_data,
  input  logic [63:0]           fab_req_be,

  output logic                  fab_rsp_valid,
  input  logic                  fab_rsp_ready,
  output logic [11:0]           fab_rsp_id,
  output logic                  fab_rsp_write,
  output logic                  fab_rsp_error,
  output logic [511:0]          fab_rsp_data,

  output logic                  m2s_req_valid,
  input  logic                  m2s_req_ready,
  output logic [3:0]            m2s_req_opcode,
  output logic [15:0]           m2s_req_tag,
  output logic [45:0]           m2s_req_addr,

  output logic                  m2s_rwd_valid,
  input  logic                  m2s_rwd_ready,
  output logic [3:0]            m2s_rwd_opcode,
  output logic [15:0]           m2s_rwd_tag,
  output logic [45:0]           m2s_rwd_addr,
  output logic [511:0]          m2s_rwd_data,
  output logic [63:0]           m2s_rwd_be,

  output logic                  m2s_birsp_valid,
  input  logic                  m2s_birsp_ready,
  output logic [3:0]            m2s_birsp_opcode,
  output logic [11:0]           m2s_birsp_bitag,

  input  logic                  s2m_ndr_valid,
  output logic                  s2m_ndr_ready,
  input  logic [2:0]            s2m_ndr_opcode,
  input  logic [15:0]           s2m_ndr_tag,

  input  logic                  s2m_drs_valid,
  output logic                  s2m_drs_ready,
  input  logic [2:0]            s2m_drs_opcode,
  input  logic [15:0]           s2m_drs_tag,
  input  logic                  s2m_drs_poison,
  input  logic [511:0]          s2m_drs_data,

  input  logic                  s2m_bisnp_valid,
  output logic                  s2m_bisnp_ready,
  input  logic [3:0]            s2m_bisnp_opcode,
  input  logic [11:0]           s2m_bisnp_bitag,
  input  logic [45:0]           s2m_bisnp_addr,

  input  logic                  ring_in_valid,
  output logic                  ring_in_ready,
  input  logic                  ring_in_write,
  input  logic [3:0]            ring_in_node,
  input  logic [7:0]            ring_in_addr,
  input  logic [31:0]           ring_in_data,
  input  logic [1:0]            ring_in_status,

  output logic                  ring_out_valid,
  input  logic                  ring_out_ready,
  output logic                  ring_out_write,
  output logic [3:0]            ring_out_node,
  output logic [7:0]            ring_out_addr,
  output logic [31:0]           ring_out_data,
  output logic [1:0]            ring_out_status
);

  // Resets and generation. The band units and the relays take the core
  // reset from the synchronizer and register it themselves.
  logic                       core_synced_n;
  logic                       core_reset_n;
  logic                       ring_reset_n;
  logic [GENERATION_BITS-1:0] generation;

  hmb_reset_ctrl u_reset_ctrl (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .core_synced_n (core_synced_n),
    .core_reset_n  (core_reset_n),
    .ring_reset_n  (ring_reset_n),
    .generation    (generation)
  );

  // slice ports, indexed by slice
  logic [SLICES-1:0]                     t2s_req_valid;
  logic [SLICES-1:0]                     t2s_dat_valid;
  logic [SLICES-1:0]                     t2s_dat_rsp;
  logic [SLICES-1:0][BEAT_BITS-1:0]      t2s_dat_data;
  logic [SLICES-1:0][BEAT_BYTES-1:0]     t2s_dat_be;
  logic [SLICES-1:0]                     t2s_rsp_valid;
  logic [SLICES-1:0]                     t2s_rsp_drs;
  logic [SLICES-1:0][2:0]                t2s_rsp_opcode;
  logic [SLICES-1:0][ENTRY_BITS-1:0]     t2s_rsp_entry;
  logic [SLICES-1:0]                     t2s_rsp_poison;
  logic [SLICES-1:0]                     t2s_credit_req;
  logic [SLICES-1:0]                     t2s_credit_rsp;
  logic [SLICES-1:0]                     t2s_credit_snp;
  logic [SLICES-1:0]                     s2t_req_valid;
  logic [SLICES-1:0]                     s2t_req_write;
  logic [SLICES-1:0][ENTRY_BITS-1:0]     s2t_req_entry;
  logic [SLICES-1:0][ADDR_BITS-1:0]      s2t_req_addr;
  logic [SLICES-1:0]                     s2t_dat_valid;
  logic [SLICES-1:0]                     s2t_dat_rsp;
  logic [SLICES-1:0][BEAT_BITS-1:0]      s2t_dat_data;
  logic [SLICES-1:0][BEAT_BYTES-1:0]     s2t_dat_be;
  logic [SLICES-1:0]                     s2t_rsp_valid;
  logic [SLICES-1:0]                     s2t_rsp_write;
  logic [SLICES-1:0][FABRIC_ID_BITS-1:0] s2t_rsp_id;
  logic [SLICES-1:0]                     s2t_rsp_error;
  logic [SLICES-1:0]                     s2t_snp_valid;
  logic [SLICES-1:0][1:0]                s2t_snp_result;
  logic [SLICES-1:0]                     s2t_snp_release;
  logic [SLICES-1:0][BITAG_BITS-1:0]     s2t_snp_bitag;
  logic [SLICES-1:0]                     s2t_credit_req;
  logic [SLICES-1:0]                     s2t_credit_rsp;

  // request and snoop fields shared by the four slices of a relay
  logic                      north_req_write;
  logic [FABRIC_ID_BITS-1:0] north_req_id;
  logic [ADDR_BITS-1:0]      north_req_addr;
  logic                      north_snp_valid;
  logic [BITAG_BITS-1:0]     north_snp_bitag;
  logic [ADDR_BITS-1:0]      north_snp_addr;
  logic                      south_req_write;
  logic [FABRIC_ID_BITS-1:0] south_req_id;
  logic [ADDR_BITS-1:0]      south_req_addr;
  logic                      south_snp_valid;
  logic [BITAG_BITS-1:0]     south_snp_bitag;
  logic [ADDR_BITS-1:0]      south_snp_addr;

  // fabric request bus: steer to north relay, north relay to south relay
  logic                      steer_valid;
  logic                      steer_write;
  logic [FABRIC_ID_BITS-1:0] steer_id;
  logic [ADDR_BITS-1:0]      steer_addr;
  logic [LINE_BITS-1:0]      steer_data;
  logic [LINE_BYTES-1:0]     steer_be;
  logic [SLICE_BITS-1:0]     steer_slice;
  logic                      steer_delay;
  logic                      spine_req_valid;
  logic                      spine_req_write;
  logic [FABRIC_ID_BITS-1:0] spine_req_id;
  logic [ADDR_BITS-1:0]      spine_req_addr;
  logic [LINE_BITS-1:0]      spine_req_data;
  logic [LINE_BYTES-1:0]     spine_req_be;
  logic [SLICE_BITS-1:0]     spine_req_slice;
  logic                      spine_req_delay;

  // DRS and NDR buses: link ingress to south relay, south relay to north relay
  logic                      link_drs_valid;
  logic [SLICE_BITS-1:0]     link_drs_slice;
  logic [ENTRY_BITS-1:0]     link_drs_entry;
  logic [2:0]                link_drs_opcode;
  logic                      link_drs_poison;
  logic                      link_drs_delay;
  logic [LINE_BITS-1:0]      link_drs_data;
  logic                      spine_drs_valid;
  logic [SLICE_BITS-1:0]     spine_drs_slice;
  logic [ENTRY_BITS-1:0]     spine_drs_entry;
  logic [2:0]                spine_drs_opcode;
  logic                      spine_drs_poison;
  logic                      spine_drs_delay;
  logic [LINE_BITS-1:0]      spine_drs_data;
  logic                      link_ndr_valid;
  logic [SLICE_BITS-1:0]     link_ndr_slice;
  logic [ENTRY_BITS-1:0]     link_ndr_entry;
  logic [2:0]                link_ndr_opcode;
  logic                      spine_ndr_valid;
  logic [SLICE_BITS-1:0]     spine_ndr_slice;
  logic [ENTRY_BITS-1:0]     spine_ndr_entry;
  logic [2:0]                spine_ndr_opcode;
  logic                      ndr_dropped;
  logic                      drs_dropped;

  // snoop: BISnp port to south relay, south relay to north relay
  logic                      port_snoop_valid;
  logic [BITAG_BITS-1:0]     port_snoop_bitag;
  logic [ADDR_BITS-1:0]      port_snoop_addr;
  logic                      spine_snoop_valid;
  logic [BITAG_BITS-1:0]     spine_snoop_bitag;
  logic [ADDR_BITS-1:0]      spine_snoop_addr;

  // lanes between the relays and the band units
  logic [SLICES-1:0]                 north_held;
  logic [SLICES-1:0]                 south_held;
  logic [SLICES-1:0]                 north_release_valid;
  logic [SLICES-1:0][BITAG_BITS-1:0] north_release_bitag;
  logic [SLICES-1:0]                 south_release_valid;
  logic [SLICES-1:0][BITAG_BITS-1:0] south_release_bitag;
  logic [SLICES-1:0]                 north_request_credit;
  logic [SLICES-1:0]                 south_request_credit;
  logic [SLICES-1:0]                 north_response_credit;
  logic [SLICES-1:0]                 south_response_credit;
  logic [SLICES-1:0]                 band_release_credit;
  logic [SLICES-1:0]                 south_release_credit;

  // beat token
  logic steer_owner_request;
  logic steer_owner_token;
  logic north_steer_request;
  logic north_steer_token;
  logic south_steer_request;
  logic south_steer_token;
  logic link_owner_request;
  logic link_owner_token;
  logic south_link_request;
  logic south_link_token;
  logic north_link_request;
  logic north_link_token;

  // output registers of the relays, toward the band ports
  logic                      north_header_valid;
  logic [2:0]                north_header_more;
  logic [SLICE_BITS-1:0]     north_header_slice;
  logic [ENTRY_BITS-1:0]     north_header_entry;
  logic [ADDR_BITS-1:0]      north_header_addr;
  logic                      north_header_ready;
  logic                      north_line_valid;
  logic [2:0]                north_line_more;
  logic [SLICE_BITS-1:0]     north_line_slice;
  logic [ENTRY_BITS-1:0]     north_line_entry;
  logic [ADDR_BITS-1:0]      north_line_addr;
  logic [LINE_BITS-1:0]      north_line_data;
  logic [LINE_BYTES-1:0]     north_line_be;
  logic                      north_line_ready;
  logic                      north_response_valid;
  logic [2:0]                north_response_more;
  logic [FABRIC_ID_BITS-1:0] north_response_id;
  logic                      north_response_write;
  logic                      north_response_error;
  logic [LINE_BITS-1:0]      north_response_data;
  logic                      north_response_ready;

  logic                      south_header_valid;
  logic [2:0]                south_header_more;
  logic [SLICE_BITS-1:0]     south_header_slice;
  logic [ENTRY_BITS-1:0]     south_header_entry;
  logic [ADDR_BITS-1:0]      south_header_addr;
  logic                      south_header_ready;
  logic                      south_line_valid;
  logic [2:0]                south_line_more;
  logic [SLICE_BITS-1:0]     south_line_slice;
  logic [ENTRY_BITS-1:0]     south_line_entry;
  logic [ADDR_BITS-1:0]      south_line_addr;
  logic [LINE_BITS-1:0]      south_line_data;
  logic [LINE_BYTES-1:0]     south_line_be;
  logic                      south_line_ready;
  logic                      south_response_valid;
  logic [2:0]                south_response_more;
  logic [FABRIC_ID_BITS-1:0] south_response_id;
  logic                      south_response_write;
  logic                      south_response_error;
  logic [LINE_BITS-1:0]      south_response_data;
  logic                      south_response_ready;

  // north band
  hmb_fab_ingress u_fab_ingress (
    .core_clk      (core_clk),
    .rst_n         (core_synced_n),
    .scan_en       (scan_en),
    .fab_req_valid (fab_req_valid),
    .fab_req_ready (fab_req_ready),
    .fab_req_write (fab_req_write),
    .fab_req_id    (fab_req_id),
    .fab_req_addr  (fab_req_addr),
    .fab_req_data  (fab_req_data),
    .fab_req_be    (fab_req_be),
    .credit_return (north_request_credit),
    .peer_request  (north_link_request),
    .peer_token    (north_link_token),
    .owner_request (steer_owner_request),
    .owner_token   (steer_owner_token),
    .bus_valid     (steer_valid),
    .bus_write     (steer_write),
    .bus_id        (steer_id),
    .bus_addr      (steer_addr),
    .bus_data      (steer_data),
    .bus_be        (steer_be),
    .bus_slice     (steer_slice),
    .bus_delay     (steer_delay)
  );

  hmb_fab_egress u_fab_egress (
    .core_clk      (core_clk),
    .rst_n         (core_synced_n),
    .scan_en       (scan_en),
    .near_valid    (north_response_valid),
    .near_more     (north_response_more),
    .near_id       (north_response_id),
    .near_write    (north_response_write),
    .near_error    (north_response_error),
    .near_data     (north_response_data),
    .near_ready    (north_response_ready),
    .far_valid     (south_response_valid),
    .far_more      (south_response_more),
    .far_id        (south_response_id),
    .far_write     (south_response_write),
    .far_error     (south_response_error),
    .far_data      (south_response_data),
    .far_ready     (south_response_ready),
    .fab_rsp_valid (fab_rsp_valid),
    .fab_rsp_ready (fab_rsp_ready),
    .fab_rsp_id    (fab_rsp_id),
    .fab_rsp_write (fab_rsp_write),
    .fab_rsp_error (fab_rsp_error),
    .fab_rsp_data  (fab_rsp_data)
  );

  // relay between rows 1 and 2, slices 0 to 3
  hmb_spine_relay #(
    .FIRST_SLICE (0),
    .NORTH       (1'b1)
  ) u_relay_rows_1_2 (
    .core_clk            (core_clk),
    .rst_n               (core_synced_n),
    .scan_en             (scan_en),
    .req_in_valid        (steer_valid),
    .req_in_write        (steer_write),
    .req_in_id           (steer_id),
    .req_in_addr         (steer_addr),
    .req_in_data         (steer_data),
    .req_in_be           (steer_be),
    .req_in_slice        (steer_slice),
    .req_in_delay        (steer_delay),
    .req_out_valid       (spine_req_valid),
    .req_out_write       (spine_req_write),
    .req_out_id          (spine_req_id),
    .req_out_addr        (spine_req_addr),
    .req_out_data        (spine_req_data),
    .req_out_be          (spine_req_be),
    .req_out_slice       (spine_req_slice),
    .req_out_delay       (spine_req_delay),
    .drs_in_valid        (spine_drs_valid),
    .drs_in_slice        (spine_drs_slice),
    .drs_in_entry        (spine_drs_entry),
    .drs_in_opcode       (spine_drs_opcode),
    .drs_in_poison       (spine_drs_poison),
    .drs_in_delay        (spine_drs_delay),
    .drs_in_data         (spine_drs_data),
    .drs_out_valid       (),
    .drs_out_slice       (),
    .drs_out_entry       (),
    .drs_out_opcode      (),
    .drs_out_poison      (),
    .drs_out_delay       (),
    .drs_out_data        (),
    .ndr_in_valid        (spine_ndr_valid),
    .ndr_in_slice        (spine_ndr_slice),
    .ndr_in_entry        (spine_ndr_entry),
    .ndr_in_opcode       (spine_ndr_opcode),
    .ndr_out_valid       (),
    .ndr_out_slice       (),
    .ndr_out_entry       (),
    .ndr_out_opcode      (),
    .snoop_in_valid      (spine_snoop_valid),
    .snoop_in_bitag      (spine_snoop_bitag),
    .snoop_in_addr       (spine_snoop_addr),
    .snoop_out_valid     (),
    .snoop_out_bitag     (),
    .snoop_out_addr      (),
    .held_in             ('0),
    .held_out            (north_held),
    .release_in_valid    ('0),
    .release_in_bitag    ('0),
    .release_out_valid   (north_release_valid),
    .release_out_bitag   (north_release_bitag),
    .request_credit_in   (south_request_credit),
    .request_credit_out  (north_request_credit),
    .response_credit_in  ('0),
    .response_credit_out (north_response_credit),
    .release_credit_in   (south_release_credit),
    .release_credit_out  (),
    .steer_request_in    (steer_owner_request),
    .steer_token_in      (steer_owner_token),
    .steer_request_out   (north_steer_request),
    .steer_token_out     (north_steer_token),
    .link_request_in     (south_link_request),
    .link_token_in       (south_link_token),
    .link_request_out    (north_link_request),
    .link_token_out      (north_link_token),
    .header_valid        (north_header_valid),
    .header_more         (north_header_more),
    .header_slice        (north_header_slice),
    .header_entry        (north_header_entry),
    .header_addr         (north_header_addr),
    .header_ready        (north_header_ready),
    .line_valid          (north_line_valid),
    .line_more           (north_line_more),
    .line_slice          (north_line_slice),
    .line_entry          (north_line_entry),
    .line_addr           (north_line_addr),
    .line_data           (north_line_data),
    .line_be             (north_line_be),
    .line_ready          (north_line_ready),
    .response_valid      (north_response_valid),
    .response_more       (north_response_more),
    .response_id         (north_response_id),
    .response_write      (north_response_write),
    .response_error      (north_response_error),
    .response_data       (north_response_data),
    .response_ready      (north_response_ready),
    .t2s_req_valid       (t2s_req_valid[3:0]),
    .t2s_req_write       (north_req_write),
    .t2s_req_id          (north_req_id),
    .t2s_req_addr        (north_req_addr),
    .t2s_dat_valid       (t2s_dat_valid[3:0]),
    .t2s_dat_rsp         (t2s_dat_rsp[3:0]),
    .t2s_dat_data        (t2s_dat_data[3:0]),
    .t2s_dat_be          (t2s_dat_be[3:0]),
    .t2s_rsp_valid       (t2s_rsp_valid[3:0]),
    .t2s_rsp_drs         (t2s_rsp_drs[3:0]),
    .t2s_rsp_opcode      (t2s_rsp_opcode[3:0]),
    .t2s_rsp_entry       (t2s_rsp_entry[3:0]),
    .t2s_rsp_poison      (t2s_rsp_poison[3:0]),
    .t2s_snp_valid       (north_snp_valid),
    .t2s_snp_bitag       (north_snp_bitag),
    .t2s_snp_addr        (north_snp_addr),
    .t2s_credit_req      (t2s_credit_req[3:0]),
    .t2s_credit_rsp      (t2s_credit_rsp[3:0]),
    .t2s_credit_snp      (t2s_credit_snp[3:0]),
    .s2t_req_valid       (s2t_req_valid[3:0]),
    .s2t_req_write       (s2t_req_write[3:0]),
    .s2t_req_entry       (s2t_req_entry[3:0]),
    .s2t_req_addr        (s2t_req_addr[3:0]),
    .s2t_dat_valid       (s2t_dat_valid[3:0]),
    .s2t_dat_rsp         (s2t_dat_rsp[3:0]),
    .s2t_dat_data        (s2t_dat_data[3:0]),
    .s2t_dat_be          (s2t_dat_be[3:0]),
    .s2t_rsp_valid       (s2t_rsp_valid[3:0]),
    .s2t_rsp_write       (s2t_rsp_write[3:0]),
    .s2t_rsp_id          (s2t_rsp_id[3:0]),
    .s2t_rsp_error       (s2t_rsp_error[3:0]),
    .s2t_snp_valid       (s2t_snp_valid[3:0]),
    .s2t_snp_result      (s2t_snp_result[3:0]),
    .s2t_snp_release     (s2t_snp_release[3:0]),
    .s2t_snp_bitag       (s2t_snp_bitag[3:0]),
    .s2t_credit_req      (s2t_credit_req[3:0]),
    .s2t_credit_rsp      (s2t_credit_rsp[3:0])
  );

  // relay between rows 3 and 4, slices 4 to 7
  hmb_spine_relay #(
    .FIRST_SLICE (4),
    .NORTH       (1'b0)
  ) u_relay_rows_3_4 (
    .core_clk            (core_clk),
    .rst_n               (core_synced_n),
    .scan_en             (scan_en),
    .req_in_valid        (spine_req_valid),
    .req_in_write        (spine_req_write),
    .req_in_id           (spine_req_id),
    .req_in_addr         (spine_req_addr),
    .req_in_data         (spine_req_data),
    .req_in_be           (spine_req_be),
    .req_in_slice        (spine_req_slice),
    .req_in_delay        (spine_req_delay),
    .req_out_valid       (),
    .req_out_write       (),
    .req_out_id          (),
    .req_out_addr        (),
    .req_out_data        (),
    .req_out_be          (),
    .req_out_slice       (),
    .req_out_delay       (),
    .drs_in_valid        (link_drs_valid),
    .drs_in_slice        (link_drs_slice),
    .drs_in_entry        (link_drs_entry),
    .drs_in_opcode       (link_drs_opcode),
    .drs_in_poison       (link_drs_poison),
    .drs_in_delay        (link_drs_delay),
    .drs_in_data         (link_drs_data),
    .drs_out_valid       (spine_drs_valid),
    .drs_out_slice       (spine_drs_slice),
    .drs_out_entry       (spine_drs_entry),
    .drs_out_opcode      (spine_drs_opcode),
    .drs_out_poison      (spine_drs_poison),
    .drs_out_delay       (spine_drs_delay),
    .drs_out_data        (spine_drs_data),
    .ndr_in_valid        (link_ndr_valid),
    .ndr_in_slice        (link_ndr_slice),
    .ndr_in_entry        (link_ndr_entry),
    .ndr_in_opcode       (link_ndr_opcode),
    .ndr_out_valid       (spine_ndr_valid),
    .ndr_out_slice       (spine_ndr_slice),
    .ndr_out_entry       (spine_ndr_entry),
    .ndr_out_opcode      (spine_ndr_opcode),
    .snoop_in_valid      (port_snoop_valid),
    .snoop_in_bitag      (port_snoop_bitag),
    .snoop_in_addr       (port_snoop_addr),
    .snoop_out_valid     (spine_snoop_valid),
    .snoop_out_bitag     (spine_snoop_bitag),
    .snoop_out_addr      (spine_snoop_addr),
    .held_in             (north_held),
    .held_out            (south_held),
    .release_in_valid    (north_release_valid),
    .release_in_bitag    (north_release_bitag),
    .release_out_valid   (south_release_valid),
    .release_out_bitag   (south_release_bitag),
    .request_credit_in   ('0),
    .request_credit_out  (south_request_credit),
    .response_credit_in  (north_response_credit),
    .response_credit_out (south_response_credit),
    .release_credit_in   (band_release_credit),
    .release_credit_out  (south_release_credit),
    .steer_request_in    (north_steer_request),
    .steer_token_in      (north_steer_token),
    .steer_request_out   (south_steer_request),
    .steer_token_out     (south_steer_token),
    .link_request_in     (link_owner_request),
    .link_token_in       (link_owner_token),
    .link_request_out    (south_link_request),
    .link_token_out      (south_link_token),
    .header_valid        (south_header_valid),
    .header_more         (south_header_more),
    .header_slice        (south_header_slice),
    .header_entry        (south_header_entry),
    .header_addr         (south_header_addr),
    .header_ready        (south_header_ready),
    .line_valid          (south_line_valid),
    .line_more           (south_line_more),
    .line_slice          (south_line_slice),
    .line_entry          (south_line_entry),
    .line_addr           (south_line_addr),
    .line_data           (south_line_data),
    .line_be             (south_line_be),
    .line_ready          (south_line_ready),
    .response_valid      (south_response_valid),
    .response_more       (south_response_more),
    .response_id         (south_response_id),
    .response_write      (south_response_write),
    .response_error      (south_response_error),
    .response_data       (south_response_data),
    .response_ready      (south_response_ready),
    .t2s_req_valid       (t2s_req_valid[7:4]),
    .t2s_req_write       (south_req_write),
    .t2s_req_id          (south_req_id),
    .t2s_req_addr        (south_req_addr),
    .t2s_dat_valid       (t2s_dat_valid[7:4]),
    .t2s_dat_rsp         (t2s_dat_rsp[7:4]),
    .t2s_dat_data        (t2s_dat_data[7:4]),
    .t2s_dat_be          (t2s_dat_be[7:4]),
    .t2s_rsp_valid       (t2s_rsp_valid[7:4]),
    .t2s_rsp_drs         (t2s_rsp_drs[7:4]),
    .t2s_rsp_opcode      (t2s_rsp_opcode[7:4]),
    .t2s_rsp_entry       (t2s_rsp_entry[7:4]),
    .t2s_rsp_poison      (t2s_rsp_poison[7:4]),
    .t2s_snp_valid       (south_snp_valid),
    .t2s_snp_bitag       (south_snp_bitag),
    .t2s_snp_addr        (south_snp_addr),
    .t2s_credit_req      (t2s_credit_req[7:4]),
    .t2s_credit_rsp      (t2s_credit_rsp[7:4]),
    .t2s_credit_snp      (t2s_credit_snp[7:4]),
    .s2t_req_valid       (s2t_req_valid[7:4]),
    .s2t_req_write       (s2t_req_write[7:4]),
    .s2t_req_entry       (s2t_req_entry[7:4]),
    .s2t_req_addr        (s2t_req_addr[7:4]),
    .s2t_dat_valid       (s2t_dat_valid[7:4]),
    .s2t_dat_rsp         (s2t_dat_rsp[7:4]),
    .s2t_dat_data        (s2t_dat_data[7:4]),
    .s2t_dat_be          (s2t_dat_be[7:4]),
    .s2t_rsp_valid       (s2t_rsp_valid[7:4]),
    .s2t_rsp_write       (s2t_rsp_write[7:4]),
    .s2t_rsp_id          (s2t_rsp_id[7:4]),
    .s2t_rsp_error       (s2t_rsp_error[7:4]),
    .s2t_snp_valid       (s2t_snp_valid[7:4]),
    .s2t_snp_result      (s2t_snp_result[7:4]),
    .s2t_snp_release     (s2t_snp_release[7:4]),
    .s2t_snp_bitag       (s2t_snp_bitag[7:4]),
    .s2t_credit_req      (s2t_credit_req[7:4]),
    .s2t_credit_rsp      (s2t_credit_rsp[7:4])
  );

  // south band
  hmb_link_egress u_link_egress (
    .core_clk           (core_clk),
    .rst_n              (core_synced_n),
    .scan_en            (scan_en),
    .generation         (generation),
    .near_header_valid  (south_header_valid),
    .near_header_more   (south_header_more),
    .near_header_slice  (south_header_slice),
    .near_header_entry  (south_header_entry),
    .near_header_addr   (south_header_addr),
    .near_header_ready  (south_header_ready),
    .near_line_valid    (south_line_valid),
    .near_line_more     (south_line_more),
    .near_line_slice    (south_line_slice),
    .near_line_entry    (south_line_entry),
    .near_line_addr     (south_line_addr),
    .near_line_data     (south_line_data),
    .near_line_be       (south_line_be),
    .near_line_ready    (south_line_ready),
    .far_header_valid   (north_header_valid),
    .far_header_more    (north_header_more),
    .far_header_slice   (north_header_slice),
    .far_header_entry   (north_header_entry),
    .far_header_addr    (north_header_addr),
    .far_header_ready   (north_header_ready),
    .far_line_valid     (north_line_valid),
    .far_line_more      (north_line_more),
    .far_line_slice     (north_line_slice),
    .far_line_entry     (north_line_entry),
    .far_line_addr      (north_line_addr),
    .far_line_data      (north_line_data),
    .far_line_be        (north_line_be),
    .far_line_ready     (north_line_ready),
    .m2s_req_valid      (m2s_req_valid),
    .m2s_req_ready      (m2s_req_ready),
    .m2s_req_opcode     (m2s_req_opcode),
    .m2s_req_tag        (m2s_req_tag),
    .m2s_req_addr       (m2s_req_addr),
    .m2s_rwd_valid      (m2s_rwd_valid),
    .m2s_rwd_ready      (m2s_rwd_ready),
    .m2s_rwd_opcode     (m2s_rwd_opcode),
    .m2s_rwd_tag        (m2s_rwd_tag),
    .m2s_rwd_addr       (m2s_rwd_addr),
    .m2s_rwd_data       (m2s_rwd_data),
    .m2s_rwd_be         (m2s_rwd_be)
  );

  hmb_link_ingress u_link_ingress (
    .core_clk       (core_clk),
    .rst_n          (core_synced_n),
    .scan_en        (scan_en),
    .s2m_ndr_valid  (s2m_ndr_valid),
    .s2m_ndr_ready  (s2m_ndr_ready),
    .s2m_ndr_opcode (s2m_ndr_opcode),
    .s2m_ndr_tag    (s2m_ndr_tag),
    .s2m_drs_valid  (s2m_drs_valid),
    .s2m_drs_ready  (s2m_drs_ready),
    .s2m_drs_opcode (s2m_drs_opcode),
    .s2m_drs_tag    (s2m_drs_tag),
    .s2m_drs_poison (s2m_drs_poison),
    .s2m_drs_data   (s2m_drs_data),
    .m2s_req_valid  (m2s_req_valid),
    .m2s_req_ready  (m2s_req_ready),
    .m2s_req_tag    (m2s_req_tag),
    .m2s_rwd_valid  (m2s_rwd_valid),
    .m2s_rwd_ready  (m2s_rwd_ready),
    .m2s_rwd_tag    (m2s_rwd_tag),
    .generation     (generation),
    .credit_return  (south_response_credit),
    .peer_request   (south_steer_request),
    .peer_token     (south_steer_token),
    .owner_request  (link_owner_request),
    .owner_token    (link_owner_token),
    .ndr_valid      (link_ndr_valid),
    .ndr_slice      (link_ndr_slice),
    .ndr_entry      (link_ndr_entry),
    .ndr_opcode     (link_ndr_opcode),
    .drs_valid      (link_drs_valid),
    .drs_slice      (link_drs_slice),
    .drs_entry      (link_drs_entry),
    .drs_opcode     (link_drs_opcode),
    .drs_poison     (link_drs_poison),
    .drs_delay      (link_drs_delay),
    .drs_data       (link_drs_data),
    .ndr_dropped    (ndr_dropped),
    .drs_dropped    (drs_dropped)
  );

  hmb_bisnp u_bisnp (
    .core_clk         (core_clk),
    .rst_n            (core_synced_n),
    .scan_en          (scan_en),
    .s2m_bisnp_valid  (s2m_bisnp_valid),
    .s2m_bisnp_ready  (s2m_bisnp_ready),
    .s2m_bisnp_bitag  (s2m_bisnp_bitag),
    .s2m_bisnp_addr   (s2m_bisnp_addr),
    .snoop_valid      (port_snoop_valid),
    .snoop_bitag      (port_snoop_bitag),
    .snoop_addr       (port_snoop_addr),
    .held             (south_held),
    .release_valid    (south_release_valid),
    .release_bitag    (south_release_bitag),
    .release_credit   (band_release_credit),
    .m2s_birsp_valid  (m2s_birsp_valid),
    .m2s_birsp_ready  (m2s_birsp_ready),
    .m2s_birsp_opcode (m2s_birsp_opcode),
    .m2s_birsp_bitag  (m2s_birsp_bitag)
  );

  // register ring: pins, top stop (node 0), slices 0 to 7, pins
  logic [SLICES:0]                     ring_valid;
  logic [SLICES:0]                     ring_ready;
  logic [SLICES:0]                     ring_write;
  logic [SLICES:0][RING_NODE_BITS-1:0] ring_node;
  logic [SLICES:0][RING_ADDR_BITS-1:0] ring_addr;
  logic [SLICES:0][RING_DATA_BITS-1:0] ring_data;
  logic [SLICES:0][1:0]                ring_status;
  logic                                reg_valid;
  logic                                reg_write;
  logic [RING_ADDR_BITS-1:0]           reg_addr;
  logic [RING_DATA_BITS-1:0]           reg_wdata;
  logic [RING_DATA_BITS-1:0]           reg_rdata;
  logic                                reg_known;

  hmb_ring_stop u_ring_stop (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_write   (ring_in_write),
    .ring_in_node    (ring_in_node),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_in_status  (ring_in_status),
    .ring_out_valid  (ring_valid[0]),
    .ring_out_ready  (ring_ready[0]),
    .ring_out_write  (ring_write[0]),
    .ring_out_node   (ring_node[0]),
    .ring_out_addr   (ring_addr[0]),
    .ring_out_data   (ring_data[0]),
    .ring_out_status (ring_status[0]),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_known       (reg_known)
  );

  hmb_top_regs u_top_regs (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_known   (reg_known),
    .ndr_dropped (ndr_dropped),
    .drs_dropped (drs_dropped),
    .generation  (generation)
  );

  assign ring_out_valid = ring_valid[SLICES];
  assign ring_ready[SLICES] = ring_out_ready;
  assign ring_out_write = ring_write[SLICES];
  assign ring_out_node = ring_node[SLICES];
  assign ring_out_addr = ring_addr[SLICES];
  assign ring_out_data = ring_data[SLICES];
  assign ring_out_status = ring_status[SLICES];

  // Scan chain k runs through slices 0 to 7 in order. The top's own flops
  // are stitched in after placement.
  logic [SLICES:0][7:0] scan_chain;

  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[SLICES];

  // slices
  hmb_slice u_slice_0 (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_reset_n),
    .ring_rst_n      (ring_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[0]),
    .scan_out        (scan_chain[1]),
    .t2s_req_valid   (t2s_req_valid[0]),
    .t2s_req_write   (north_req_write),
    .t2s_req_id      (north_req_id),
    .t2s_req_addr    (north_req_addr),
    .t2s_dat_valid   (t2s_dat_valid[0]),
    .t2s_dat_rsp     (t2s_dat_rsp[0]),
    .t2s_dat_data    (t2s_dat_data[0]),
    .t2s_dat_be      (t2s_dat_be[0]),
    .t2s_rsp_valid   (t2s_rsp_valid[0]),
    .t2s_rsp_drs     (t2s_rsp_drs[0]),
    .t2s_rsp_opcode  (t2s_rsp_opcode[0]),
    .t2s_rsp_entry   (t2s_rsp_entry[0]),
    .t2s_rsp_poison  (t2s_rsp_poison[0]),
    .t2s_snp_valid   (north_snp_valid),
    .t2s_snp_bitag   (north_snp_bitag),
    .t2s_snp_addr    (north_snp_addr),
    .t2s_credit_req  (t2s_credit_req[0]),
    .t2s_credit_rsp  (t2s_credit_rsp[0]),
    .t2s_credit_snp  (t2s_credit_snp[0]),
    .s2t_req_valid   (s2t_req_valid[0]),
    .s2t_req_write   (s2t_req_write[0]),
    .s2t_req_entry   (s2t_req_entry[0]),
    .s2t_req_addr    (s2t_req_addr[0]),
    .s2t_dat_valid   (s2t_dat_valid[0]),
    .s2t_dat_rsp     (s2t_dat_rsp[0]),
    .s2t_dat_data    (s2t_dat_data[0]),
    .s2t_dat_be      (s2t_dat_be[0]),
    .s2t_rsp_valid   (s2t_rsp_valid[0]),
    .s2t_rsp_write   (s2t_rsp_write[0]),
    .s2t_rsp_id      (s2t_rsp_id[0]),
    .s2t_rsp_error   (s2t_rsp_error[0]),
    .s2t_snp_valid   (s2t_snp_valid[0]),
    .s2t_snp_result  (s2t_snp_result[0]),
    .s2t_snp_release (s2t_snp_release[0]),
    .s2t_snp_bitag   (s2t_snp_bitag[0]),
    .s2t_credit_req  (s2t_credit_req[0]),
    .s2t_credit_rsp  (s2t_credit_rsp[0]),
    .ring_in_valid   (ring_valid[0]),
    .ring_in_ready   (ring_ready[0]),
    .ring_in_write   (ring_write[0]),
    .ring_in_node    (ring_node[0]),
    .ring_in_addr    (ring_addr[0]),
    .ring_in_data    (ring_data[0]),
    .ring_in_status  (ring_status[0]),
    .ring_out_valid  (ring_valid[1]),
    .ring_out_ready  (ring_ready[1]),
    .ring_out_write  (ring_write[1]),
    .ring_out_node   (ring_node[1]),
    .ring_out_addr   (ring_addr[1]),
    .ring_out_data   (ring_data[1]),
    .ring_out_status (ring_status[1])
  );

  hmb_slice u_slice_1 (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_reset_n),
    .ring_rst_n      (ring_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[1]),
    .scan_out        (scan_chain[2]),
    .t2s_req_valid   (t2s_req_valid[1]),
    .t2s_req_write   (north_req_write),
    .t2s_req_id      (north_req_id),
    .t2s_req_addr    (north_req_addr),
    .t2s_dat_valid   (t2s_dat_valid[1]),
    .t2s_dat_rsp     (t2s_dat_rsp[1]),
    .t2s_dat_data    (t2s_dat_data[1]),
    .t2s_dat_be      (t2s_dat_be[1]),
    .t2s_rsp_valid   (t2s_rsp_valid[1]),
    .t2s_rsp_drs     (t2s_rsp_drs[1]),
    .t2s_rsp_opcode  (t2s_rsp_opcode[1]),
    .t2s_rsp_entry   (t2s_rsp_entry[1]),
    .t2s_rsp_poison  (t2s_rsp_poison[1]),
    .t2s_snp_valid   (north_snp_valid),
    .t2s_snp_bitag   (north_snp_bitag),
    .t2s_snp_addr    (north_snp_addr),
    .t2s_credit_req  (t2s_credit_req[1]),
    .t2s_credit_rsp  (t2s_credit_rsp[1]),
    .t2s_credit_snp  (t2s_credit_snp[1]),
    .s2t_req_valid   (s2t_req_valid[1]),
    .s2t_req_write   (s2t_req_write[1]),
    .s2t_req_entry   (s2t_req_entry[1]),
    .s2t_req_addr    (s2t_req_addr[1]),
    .s2t_dat_valid   (s2t_dat_valid[1]),
    .s2t_dat_rsp     (s2t_dat_rsp[1]),
    .s2t_dat_data    (s2t_dat_data[1]),
    .s2t_dat_be      (s2t_dat_be[1]),
    .s2t_rsp_valid   (s2t_rsp_valid[1]),
    .s2t_rsp_write   (s2t_rsp_write[1]),
    .s2t_rsp_id      (s2t_rsp_id[1]),
    .s2t_rsp_error   (s2t_rsp_error[1]),
    .s2t_snp_valid   (s2t_snp_valid[1]),
    .s2t_snp_result  (s2t_snp_result[1]),
    .s2t_snp_release (s2t_snp_release[1]),
    .s2t_snp_bitag   (s2t_snp_bitag[1]),
    .s2t_credit_req  (s2t_credit_req[1]),
    .s2t_credit_rsp  (s2t_credit_rsp[1]),
    .ring_in_valid   (ring_valid[1]),
    .ring_in_ready   (ring_ready[1]),
    .ring_in_write   (ring_write[1]),
    .ring_in_node    (ring_node[1]),
    .ring_in_addr    (ring_addr[1]),
    .ring_in_data    (ring_data[1]),
    .ring_in_status  (ring_status[1]),
    .ring_out_valid  (ring_valid[2]),
    .ring_out_ready  (ring_ready[2]),
    .ring_out_write  (ring_write[2]),
    .ring_out_node   (ring_node[2]),
    .ring_out_addr   (ring_addr[2]),
    .ring_out_data   (ring_data[2]),
    .ring_out_status (ring_status[2])
  );

  hmb_slice u_slice_2 (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_reset_n),
    .ring_rst_n      (ring_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[2]),
    .scan_out        (scan_chain[3]),
    .t2s_req_valid   (t2s_req_valid[2]),
    .t2s_req_write   (north_req_write),
    .t2s_req_id      (north_req_id),
    .t2s_req_addr    (north_req_addr),
    .t2s_dat_valid   (t2s_dat_valid[2]),
    .t2s_dat_rsp     (t2s_dat_rsp[2]),
    .t2s_dat_data    (t2s_dat_data[2]),
    .t2s_dat_be      (t2s_dat_be[2]),
    .t2s_rsp_valid   (t2s_rsp_valid[2]),
    .t2s_rsp_drs     (t2s_rsp_drs[2]),
    .t2s_rsp_opcode  (t2s_rsp_opcode[2]),
    .t2s_rsp_entry   (t2s_rsp_entry[2]),
    .t2s_rsp_poison  (t2s_rsp_poison[2]),
    .t2s_snp_valid   (north_snp_valid),
    .t2s_snp_bitag   (north_snp_bitag),
    .t2s_snp_addr    (north_snp_addr),
    .t2s_credit_req  (t2s_credit_req[2]),
    .t2s_credit_rsp  (t2s_credit_rsp[2]),
    .t2s_credit_snp  (t2s_credit_snp[2]),
    .s2t_req_valid   (s2t_req_valid[2]),
    .s2t_req_write   (s2t_req_write[2]),
    .s2t_req_entry   (s2t_req_entry[2]),
    .s2t_req_addr    (s2t_req_addr[2]),
    .s2t_dat_valid   (s2t_dat_valid[2]),
    .s2t_dat_rsp     (s2t_dat_rsp[2]),
    .s2t_dat_data    (s2t_dat_data[2]),
    .s2t_dat_be      (s2t_dat_be[2]),
    .s2t_rsp_valid   (s2t_rsp_valid[2]),
    .s2t_rsp_write   (s2t_rsp_write[2]),
    .s2t_rsp_id      (s2t_rsp_id[2]),
    .s2t_rsp_error   (s2t_rsp_error[2]),
    .s2t_snp_valid   (s2t_snp_valid[2]),
    .s2t_snp_result  (s2t_snp_result[2]),
    .s2t_snp_release (s2t_snp_release[2]),
    .s2t_snp_bitag   (s2t_snp_bitag[2]),
    .s2t_credit_req  (s2t_credit_req[2]),
    .s2t_credit_rsp  (s2t_credit_rsp[2]),
    .ring_in_valid   (ring_valid[2]),
    .ring_in_ready   (ring_ready[2]),
    .ring_in_write   (ring_write[2]),
    .ring_in_node    (ring_node[2]),
    .ring_in_addr    (ring_addr[2]),
    .ring_in_data    (ring_data[2]),
    .ring_in_status  (ring_status[2]),
    .ring_out_valid  (ring_valid[3]),
    .ring_out_ready  (ring_ready[3]),
    .ring_out_write  (ring_write[3]),
    .ring_out_node   (ring_node[3]),
    .ring_out_addr   (ring_addr[3]),
    .ring_out_data   (ring_data[3]),
    .ring_out_status (ring_status[3])
  );

  hmb_slice u_slice_3 (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_reset_n),
    .ring_rst_n      (ring_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[3]),
    .scan_out        (scan_chain[4]),
    .t2s_req_valid   (t2s_req_valid[3]),
    .t2s_req_write   (north_req_write),
    .t2s_req_id      (north_req_id),
    .t2s_req_addr    (north_req_addr),
    .t2s_dat_valid   (t2s_dat_valid[3]),
    .t2s_dat_rsp     (t2s_dat_rsp[3]),
    .t2s_dat_data    (t2s_dat_data[3]),
    .t2s_dat_be      (t2s_dat_be[3]),
    .t2s_rsp_valid   (t2s_rsp_valid[3]),
    .t2s_rsp_drs     (t2s_rsp_drs[3]),
    .t2s_rsp_opcode  (t2s_rsp_opcode[3]),
    .t2s_rsp_entry   (t2s_rsp_entry[3]),
    .t2s_rsp_poison  (t2s_rsp_poison[3]),
    .t2s_snp_valid   (north_snp_valid),
    .t2s_snp_bitag   (north_snp_bitag),
    .t2s_snp_addr    (north_snp_addr),
    .t2s_credit_req  (t2s_credit_req[3]),
    .t2s_credit_rsp  (t2s_credit_rsp[3]),
    .t2s_credit_snp  (t2s_credit_snp[3]),
    .s2t_req_valid   (s2t_req_valid[3]),
    .s2t_req_write   (s2t_req_write[3]),
    .s2t_req_entry   (s2t_req_entry[3]),
    .s2t_req_addr    (s2t_req_addr[3]),
    .s2t_dat_valid   (s2t_dat_valid[3]),
    .s2t_dat_rsp     (s2t_dat_rsp[3]),
    .s2t_dat_data    (s2t_dat_data[3]),
    .s2t_dat_be      (s2t_dat_be[3]),
    .s2t_rsp_valid   (s2t_rsp_valid[3]),
    .s2t_rsp_write   (s2t_rsp_write[3]),
    .s2t_rsp_id      (s2t_rsp_id[3]),
    .s2t_rsp_error   (s2t_rsp_error[3]),
    .s2t_snp_valid   (s2t_snp_valid[3]),
    .s2t_snp_result  (s2t_snp_result[3]),
    .s2t_snp_release (s2t_snp_release[3]),
    .s2t_snp_bitag   (s2t_snp_bitag[3]),
    .s2t_credit_req  (s2t_credit_req[3]),
    .s2t_credit_rsp  (s2t_credit_rsp[3]),
    .ring_in_valid   (ring_valid[3]),
    .ring_in_ready   (ring_ready[3]),
    .ring_in_write   (ring_write[3]),
    .ring_in_node    (ring_node[3]),
    .ring_in_addr    (ring_addr[3]),
    .ring_in_data    (ring_data[3]),
    .ring_in_status  (ring_status[3]),
    .ring_out_valid  (ring_valid[4]),
    .ring_out_ready  (ring_ready[4]),
    .ring_out_write  (ring_write[4]),
    .ring_out_node   (ring_node[4]),
    .ring_out_addr   (ring_addr[4]),
    .ring_out_data   (ring_data[4]),
    .ring_out_status (ring_status[4])
  );

  hmb_slice u_slice_4 (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_reset_n),
    .ring_rst_n      (ring_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[4]),
    .scan_out        (scan_chain[5]),
    .t2s_req_valid   (t2s_req_valid[4]),
    .t2s_req_write   (south_req_write),
    .t2s_req_id      (south_req_id),
    .t2s_req_addr    (south_req_addr),
    .t2s_dat_valid   (t2s_dat_valid[4]),
    .t2s_dat_rsp     (t2s_dat_rsp[4]),
    .t2s_dat_data    (t2s_dat_data[4]),
    .t2s_dat_be      (t2s_dat_be[4]),
    .t2s_rsp_valid   (t2s_rsp_valid[4]),
    .t2s_rsp_drs     (t2s_rsp_drs[4]),
    .t2s_rsp_opcode  (t2s_rsp_opcode[4]),
    .t2s_rsp_entry   (t2s_rsp_entry[4]),
    .t2s_rsp_poison  (t2s_rsp_poison[4]),
    .t2s_snp_valid   (south_snp_valid),
    .t2s_snp_bitag   (south_snp_bitag),
    .t2s_snp_addr    (south_snp_addr),
    .t2s_credit_req  (t2s_credit_req[4]),
    .t2s_credit_rsp  (t2s_credit_rsp[4]),
    .t2s_credit_snp  (t2s_credit_snp[4]),
    .s2t_req_valid   (s2t_req_valid[4]),
    .s2t_req_write   (s2t_req_write[4]),
    .s2t_req_entry   (s2t_req_entry[4]),
    .s2t_req_addr    (s2t_req_addr[4]),
    .s2t_dat_valid   (s2t_dat_valid[4]),
    .s2t_dat_rsp     (s2t_dat_rsp[4]),
    .s2t_dat_data    (s2t_dat_data[4]),
    .s2t_dat_be      (s2t_dat_be[4]),
    .s2t_rsp_valid   (s2t_rsp_valid[4]),
    .s2t_rsp_write   (s2t_rsp_write[4]),
    .s2t_rsp_id      (s2t_rsp_id[4]),
    .s2t_rsp_error   (s2t_rsp_error[4]),
    .s2t_snp_valid   (s2t_snp_valid[4]),
    .s2t_snp_result  (s2t_snp_result[4]),
    .s2t_snp_release (s2t_snp_release[4]),
    .s2t_snp_bitag   (s2t_snp_bitag[4]),
    .s2t_credit_req  (s2t_credit_req[4]),
    .s2t_credit_rsp  (s2t_credit_rsp[4]),
    .ring_in_valid   (ring_valid[4]),
    .ring_in_ready   (ring_ready[4]),
    .ring_in_write   (ring_write[4]),
    .ring_in_node    (ring_node[4]),
    .ring_in_addr    (ring_addr[4]),
    .ring_in_data    (ring_data[4]),
    .ring_in_status  (ring_status[4]),
    .ring_out_valid  (ring_valid[5]),
    .ring_out_ready  (ring_ready[5]),
    .ring_out_write  (ring_write[5]),
    .ring_out_node   (ring_node[5]),
    .ring_out_addr   (ring_addr[5]),
    .ring_out_data   (ring_data[5]),
    .ring_out_status (ring_status[5])
  );

  hmb_slice u_slice_5 (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_reset_n),
    .ring_rst_n      (ring_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[5]),
    .scan_out        (scan_chain[6]),
    .t2s_req_valid   (t2s_req_valid[5]),
    .t2s_req_write   (south_req_write),
    .t2s_req_id      (south_req_id),
    .t2s_req_addr    (south_req_addr),
    .t2s_dat_valid   (t2s_dat_valid[5]),
    .t2s_dat_rsp     (t2s_dat_rsp[5]),
    .t2s_dat_data    (t2s_dat_data[5]),
    .t2s_dat_be      (t2s_dat_be[5]),
    .t2s_rsp_valid   (t2s_rsp_valid[5]),
    .t2s_rsp_drs     (t2s_rsp_drs[5]),
    .t2s_rsp_opcode  (t2s_rsp_opcode[5]),
    .t2s_rsp_entry   (t2s_rsp_entry[5]),
    .t2s_rsp_poison  (t2s_rsp_poison[5]),
    .t2s_snp_valid   (south_snp_valid),
    .t2s_snp_bitag   (south_snp_bitag),
    .t2s_snp_addr    (south_snp_addr),
    .t2s_credit_req  (t2s_credit_req[5]),
    .t2s_credit_rsp  (t2s_credit_rsp[5]),
    .t2s_credit_snp  (t2s_credit_snp[5]),
    .s2t_req_valid   (s2t_req_valid[5]),
    .s2t_req_write   (s2t_req_write[5]),
    .s2t_req_entry   (s2t_req_entry[5]),
    .s2t_req_addr    (s2t_req_addr[5]),
    .s2t_dat_valid   (s2t_dat_valid[5]),
    .s2t_dat_rsp     (s2t_dat_rsp[5]),
    .s2t_dat_data    (s2t_dat_data[5]),
    .s2t_dat_be      (s2t_dat_be[5]),
    .s2t_rsp_valid   (s2t_rsp_valid[5]),
    .s2t_rsp_write   (s2t_rsp_write[5]),
    .s2t_rsp_id      (s2t_rsp_id[5]),
    .s2t_rsp_error   (s2t_rsp_error[5]),
    .s2t_snp_valid   (s2t_snp_valid[5]),
    .s2t_snp_result  (s2t_snp_result[5]),
    .s2t_snp_release (s2t_snp_release[5]),
    .s2t_snp_bitag   (s2t_snp_bitag[5]),
    .s2t_credit_req  (s2t_credit_req[5]),
    .s2t_credit_rsp  (s2t_credit_rsp[5]),
    .ring_in_valid   (ring_valid[5]),
    .ring_in_ready   (ring_ready[5]),
    .ring_in_write   (ring_write[5]),
    .ring_in_node    (ring_node[5]),
    .ring_in_addr    (ring_addr[5]),
    .ring_in_data    (ring_data[5]),
    .ring_in_status  (ring_status[5]),
    .ring_out_valid  (ring_valid[6]),
    .ring_out_ready  (ring_ready[6]),
    .ring_out_write  (ring_write[6]),
    .ring_out_node   (ring_node[6]),
    .ring_out_addr   (ring_addr[6]),
    .ring_out_data   (ring_data[6]),
    .ring_out_status (ring_status[6])
  );

  hmb_slice u_slice_6 (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_reset_n),
    .ring_rst_n      (ring_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[6]),
    .scan_out        (scan_chain[7]),
    .t2s_req_valid   (t2s_req_valid[6]),
    .t2s_req_write   (south_req_write),
    .t2s_req_id      (south_req_id),
    .t2s_req_addr    (south_req_addr),
    .t2s_dat_valid   (t2s_dat_valid[6]),
    .t2s_dat_rsp     (t2s_dat_rsp[6]),
    .t2s_dat_data    (t2s_dat_data[6]),
    .t2s_dat_be      (t2s_dat_be[6]),
    .t2s_rsp_valid   (t2s_rsp_valid[6]),
    .t2s_rsp_drs     (t2s_rsp_drs[6]),
    .t2s_rsp_opcode  (t2s_rsp_opcode[6]),
    .t2s_rsp_entry   (t2s_rsp_entry[6]),
    .t2s_rsp_poison  (t2s_rsp_poison[6]),
    .t2s_snp_valid   (south_snp_valid),
    .t2s_snp_bitag   (south_snp_bitag),
    .t2s_snp_addr    (south_snp_addr),
    .t2s_credit_req  (t2s_credit_req[6]),
    .t2s_credit_rsp  (t2s_credit_rsp[6]),
    .t2s_credit_snp  (t2s_credit_snp[6]),
    .s2t_req_valid   (s2t_req_valid[6]),
    .s2t_req_write   (s2t_req_write[6]),
    .s2t_req_entry   (s2t_req_entry[6]),
    .s2t_req_addr    (s2t_req_addr[6]),
    .s2t_dat_valid   (s2t_dat_valid[6]),
    .s2t_dat_rsp     (s2t_dat_rsp[6]),
    .s2t_dat_data    (s2t_dat_data[6]),
    .s2t_dat_be      (s2t_dat_be[6]),
    .s2t_rsp_valid   (s2t_rsp_valid[6]),
    .s2t_rsp_write   (s2t_rsp_write[6]),
    .s2t_rsp_id      (s2t_rsp_id[6]),
    .s2t_rsp_error   (s2t_rsp_error[6]),
    .s2t_snp_valid   (s2t_snp_valid[6]),
    .s2t_snp_result  (s2t_snp_result[6]),
    .s2t_snp_release (s2t_snp_release[6]),
    .s2t_snp_bitag   (s2t_snp_bitag[6]),
    .s2t_credit_req  (s2t_credit_req[6]),
    .s2t_credit_rsp  (s2t_credit_rsp[6]),
    .ring_in_valid   (ring_valid[6]),
    .ring_in_ready   (ring_ready[6]),
    .ring_in_write   (ring_write[6]),
    .ring_in_node    (ring_node[6]),
    .ring_in_addr    (ring_addr[6]),
    .ring_in_data    (ring_data[6]),
    .ring_in_status  (ring_status[6]),
    .ring_out_valid  (ring_valid[7]),
    .ring_out_ready  (ring_ready[7]),
    .ring_out_write  (ring_write[7]),
    .ring_out_node   (ring_node[7]),
    .ring_out_addr   (ring_addr[7]),
    .ring_out_data   (ring_data[7]),
    .ring_out_status (ring_status[7])
  );

  hmb_slice u_slice_7 (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_reset_n),
    .ring_rst_n      (ring_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[7]),
    .scan_out        (scan_chain[8]),
    .t2s_req_valid   (t2s_req_valid[7]),
    .t2s_req_write   (south_req_write),
    .t2s_req_id      (south_req_id),
    .t2s_req_addr    (south_req_addr),
    .t2s_dat_valid   (t2s_dat_valid[7]),
    .t2s_dat_rsp     (t2s_dat_rsp[7]),
    .t2s_dat_data    (t2s_dat_data[7]),
    .t2s_dat_be      (t2s_dat_be[7]),
    .t2s_rsp_valid   (t2s_rsp_valid[7]),
    .t2s_rsp_drs     (t2s_rsp_drs[7]),
    .t2s_rsp_opcode  (t2s_rsp_opcode[7]),
    .t2s_rsp_entry   (t2s_rsp_entry[7]),
    .t2s_rsp_poison  (t2s_rsp_poison[7]),
    .t2s_snp_valid   (south_snp_valid),
    .t2s_snp_bitag   (south_snp_bitag),
    .t2s_snp_addr    (south_snp_addr),
    .t2s_credit_req  (t2s_credit_req[7]),
    .t2s_credit_rsp  (t2s_credit_rsp[7]),
    .t2s_credit_snp  (t2s_credit_snp[7]),
    .s2t_req_valid   (s2t_req_valid[7]),
    .s2t_req_write   (s2t_req_write[7]),
    .s2t_req_entry   (s2t_req_entry[7]),
    .s2t_req_addr    (s2t_req_addr[7]),
    .s2t_dat_valid   (s2t_dat_valid[7]),
    .s2t_dat_rsp     (s2t_dat_rsp[7]),
    .s2t_dat_data    (s2t_dat_data[7]),
    .s2t_dat_be      (s2t_dat_be[7]),
    .s2t_rsp_valid   (s2t_rsp_valid[7]),
    .s2t_rsp_write   (s2t_rsp_write[7]),
    .s2t_rsp_id      (s2t_rsp_id[7]),
    .s2t_rsp_error   (s2t_rsp_error[7]),
    .s2t_snp_valid   (s2t_snp_valid[7]),
    .s2t_snp_result  (s2t_snp_result[7]),
    .s2t_snp_release (s2t_snp_release[7]),
    .s2t_snp_bitag   (s2t_snp_bitag[7]),
    .s2t_credit_req  (s2t_credit_req[7]),
    .s2t_credit_rsp  (s2t_credit_rsp[7]),
    .ring_in_valid   (ring_valid[7]),
    .ring_in_ready   (ring_ready[7]),
    .ring_in_write   (ring_write[7]),
    .ring_in_node    (ring_node[7]),
    .ring_in_addr    (ring_addr[7]),
    .ring_in_data    (ring_data[7]),
    .ring_in_status  (ring_status[7]),
    .ring_out_valid  (ring_valid[8]),
    .ring_out_ready  (ring_ready[8]),
    .ring_out_write  (ring_write[8]),
    .ring_out_node   (ring_node[8]),
    .ring_out_addr   (ring_addr[8]),
    .ring_out_data   (ring_data[8]),
    .ring_out_status (ring_status[8])
  );

endmodule
