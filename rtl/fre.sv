// Cicely-FRE fragment-reassembly engine. Four command links enter at the
// west, eight single-port record banks sit in a row across the middle, and
// four verdict links leave at the east. Groups of the clock tree follow the
// floorplan strips: group 0 west, 1 and 2 the banks, 3 east.
module fre
  import fre_pkg::*;
#(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                scan_clk,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out,

  input  logic                cmd0_valid,
  input  logic [CMD_W-1:0]    cmd0_data,
  output logic                cmd0_credit,
  input  logic                cmd1_valid,
  input  logic [CMD_W-1:0]    cmd1_data,
  output logic                cmd1_credit,
  input  logic                cmd2_valid,
  input  logic [CMD_W-1:0]    cmd2_data,
  output logic                cmd2_credit,
  input  logic                cmd3_valid,
  input  logic [CMD_W-1:0]    cmd3_data,
  output logic                cmd3_credit,

  output logic                vrd0_valid,
  output logic [VRD_W-1:0]    vrd0_data,
  input  logic                vrd0_credit,
  output logic                vrd1_valid,
  output logic [VRD_W-1:0]    vrd1_data,
  input  logic                vrd1_credit,
  output logic                vrd2_valid,
  output logic [VRD_W-1:0]    vrd2_data,
  input  logic                vrd2_credit,
  output logic                vrd3_valid,
  output logic [VRD_W-1:0]    vrd3_data,
  input  logic                vrd3_credit,

  input  logic                ring_in_valid,
  input  logic [RING_W-1:0]   ring_in_data,
  output logic                ring_out_valid,
  output logic [RING_W-1:0]   ring_out_data
);

  // clocks and resets
  logic [3:0] group_clk;
  logic [3:0] core_reset;
  logic       ring_group_clk;
  logic       ring_reset;
  logic       core_reset_in_ring;
  logic       ring_reset_in_core;

  fre_clocking u_clocking (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .group_clk          (group_clk),
    .ring_group_clk     (ring_group_clk),
    .core_reset         (core_reset),
    .ring_reset         (ring_reset),
    .core_reset_in_ring (core_reset_in_ring),
    .ring_reset_in_core (ring_reset_in_core)
  );

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  // link ports as arrays
  logic [PORTS-1:0]            cmd_valid;
  logic [PORTS-1:0][CMD_W-1:0] cmd_data;
  logic [PORTS-1:0]            cmd_credit;
  logic [PORTS-1:0]            vrd_valid;
  logic [PORTS-1:0][VRD_W-1:0] vrd_data;
  logic [PORTS-1:0]            vrd_credit;

  assign cmd_valid = {cmd3_valid, cmd2_valid, cmd1_valid, cmd0_valid};
  assign cmd_data = {cmd3_data, cmd2_data, cmd1_data, cmd0_data};
  assign {cmd3_credit, cmd2_credit, cmd1_credit, cmd0_credit} = cmd_credit;
  assign {vrd3_valid, vrd2_valid, vrd1_valid, vrd0_valid} = vrd_valid;
  assign {vrd3_data, vrd2_data, vrd1_data, vrd0_data} = vrd_data;
  assign vrd_credit = {vrd3_credit, vrd2_credit, vrd1_credit, vrd0_credit};

  // BIST and clearing control
  logic                   dispatch_enable;
  logic                   bist_owns;
  logic                   credit_grant;
  logic                   drained;
  logic [BANKS-1:0]       bank_idle;
  logic                   bist_start;
  logic                   op_write;
  logic                   op_read;
  logic [7:0]             op_address;
  logic [1:0]             op_background;
  logic                   op_invert;
  logic                   op_clear;
  logic                   run_start;
  logic                   status_clearing;
  logic                   status_running;
  logic                   status_done;
  logic                   status_pass;
  logic                   fail_valid;
  logic [7:0]             fail_row;
  logic [2:0]             fail_bank;
  logic [BANKS-1:0]       bank_fail;
  logic [BANKS-1:0]       bank_fail_pulse;
  logic [BANKS-1:0][7:0]  bank_fail_row;
  logic [BANKS-1:0][31:0] bank_signature;

  // west ports
  logic [PORTS-1:0]            head_valid;
  logic [PORTS-1:0][2:0]       head_bank;
  bank_cmd_t [PORTS-1:0]       head_cmd;
  logic [PORTS-1:0]            head_take;
  logic [PORTS-1:0]            second_valid;
  logic [PORTS-1:0][2:0]       second_bank;
  bank_cmd_t [PORTS-1:0]       second_cmd;
  logic [PORTS-1:0]            second_take;

  for (genvar p = 0; p < PORTS; p++) begin : g_port_in
    fre_port_in #(
      .PORT (p)
    ) u_port_in (
      .clk          (group_clk[0]),
      .rst          (core_reset[0]),
      .cmd_valid    (cmd_valid[p]),
      .cmd_data     (cmd_data[p]),
      .cmd_credit   (cmd_credit[p]),
      .credit_grant (credit_grant),
      .head_valid   (head_valid[p]),
      .head_bank    (head_bank[p]),
      .head_cmd     (head_cmd[p]),
      .head_take    (head_take[p]),
      .second_valid (second_valid[p]),
      .second_bank  (second_bank[p]),
      .second_cmd   (second_cmd[p]),
      .second_take  (second_take[p])
    );
  end

  // command crossbar
  logic [BANKS-1:0] lane_valid;
  bank_cmd_t [BANKS-1:0] lane_cmd;
  logic [BANKS-1:0] slot_free;

  fre_cmd_xbar #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_cmd_xbar (
    .clk             (group_clk[0]),
    .rst             (core_reset[0]),
    .dispatch_enable (dispatch_enable),
    .head_valid      (head_valid),
    .head_bank       (head_bank),
    .head_cmd        (head_cmd),
    .head_take       (head_take),
    .second_valid    (second_valid),
    .second_bank     (second_bank),
    .second_cmd      (second_cmd),
    .second_take     (second_take),
    .lane_valid      (lane_valid),
    .lane_cmd        (lane_cmd),
    .slot_free       (slot_free),
    .drained         (drained)
  );

  // banks
  logic [BANKS-1:0]       vlane_valid;
  bank_verdict_t [BANKS-1:0] vlane_verdict;
  logic [BANKS-1:0]       east_credit_return;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int GROUP = (b < 4) ? 1 : 2;

    logic              issue_enable;
    logic              issue_valid;
    bank_cmd_t         issue_cmd;
    logic              issue_forward;
    logic              upd_valid;
    logic [7:0]        upd_row;
    logic              wr_valid;
    logic [7:0]        wr_row;
    logic              queue_empty;
    logic              pipe_idle;
    logic              func_ce;
    logic              func_we;
    logic [7:0]        func_address;
    logic [REC_W-1:0]  func_wdata;
    logic              bist_ce;
    logic              bist_we;
    logic [7:0]        bist_address;
    logic [REC_W-1:0]  bist_wdata;
    logic [REC_W-1:0]  sram_rdata;

    fre_conflict_queue #(
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk           (group_clk[GROUP]),
      .rst           (core_reset[GROUP]),
      .in_valid      (lane_valid[b]),
      .in_cmd        (lane_cmd[b]),
      .slot_free     (slot_free[b]),
      .issue_enable  (issue_enable),
      .upd_valid     (upd_valid),
      .upd_row       (upd_row),
      .wr_valid      (wr_valid),
      .wr_row        (wr_row),
      .issue_valid   (issue_valid),
      .issue_cmd     (issue_cmd),
      .issue_forward (issue_forward),
      .empty         (queue_empty)
    );

    fre_bank_pipe #(
      .BANK (b)
    ) u_pipe (
      .clk                (group_clk[GROUP]),
      .rst                (core_reset[GROUP]),
      .issue_valid        (issue_valid),
      .issue_cmd          (issue_cmd),
      .issue_forward      (issue_forward),
      .issue_enable       (issue_enable),
      .upd_valid          (upd_valid),
      .upd_row            (upd_row),
      .wr_valid           (wr_valid),
      .wr_row             (wr_row),
      .sram_ce            (func_ce),
      .sram_we            (func_we),
      .sram_address       (func_address),
      .sram_wdata         (func_wdata),
      .sram_rdata         (sram_rdata),
      .east_credit_return (east_credit_return[b]),
      .vlane_valid        (vlane_valid[b]),
      .vlane_verdict      (vlane_verdict[b]),
      .idle               (pipe_idle)
    );

    assign bank_idle[b] = queue_empty & pipe_idle;

    fre_sram u_sram (
      .clk          (group_clk[GROUP]),
      .bist_select  (bist_owns),
      .func_ce      (func_ce),
      .func_we      (func_we),
      .func_address (func_address),
      .func_wdata   (func_wdata),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_address (bist_address),
      .bist_wdata   (bist_wdata),
      .rdata        (sram_rdata)
    );

    fre_bist_bank u_bist_bank (
      .clk           (group_clk[GROUP]),
      .rst           (core_reset[GROUP]),
      .test_mode     (test_mode),
      .run_start     (run_start),
      .op_write      (op_write),
      .op_read       (op_read),
      .op_address    (op_address),
      .op_background (op_background),
      .op_invert     (op_invert),
      .op_clear      (op_clear),
      .sram_ce       (bist_ce),
      .sram_we       (bist_we),
      .sram_address  (bist_address),
      .sram_wdata    (bist_wdata),
      .sram_rdata    (sram_rdata),
      .fail          (bank_fail[b]),
      .fail_pulse    (bank_fail_pulse[b]),
      .fail_row      (bank_fail_row[b]),
      .signature     (bank_signature[b])
    );
  end

  // east
  logic [PORTS-1:0]            link_ready;
  logic [PORTS-1:0]            link_valid;
  logic [PORTS-1:0][VRD_W-1:0] link_verdict;

  fre_vrd_xbar u_vrd_xbar (
    .clk                (group_clk[3]),
    .rst                (core_reset[3]),
    .vlane_valid        (vlane_valid),
    .vlane_verdict      (vlane_verdict),
    .east_credit_return (east_credit_return),
    .link_ready         (link_ready),
    .link_valid         (link_valid),
    .link_verdict       (link_verdict)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_port_out
    fre_port_out u_port_out (
      .clk        (group_clk[3]),
      .rst        (core_reset[3]),
      .in_valid   (link_valid[p]),
      .in_verdict (link_verdict[p]),
      .ready      (link_ready[p]),
      .vrd_valid  (vrd_valid[p]),
      .vrd_data   (vrd_data[p]),
      .vrd_credit (vrd_credit[p])
    );
  end

  // BIST sequencer and record clearing
  fre_bist_ctrl u_bist_ctrl (
    .clk             (group_clk[1]),
    .rst             (core_reset[1]),
    .start           (bist_start),
    .drained         (drained),
    .bank_idle       (bank_idle),
    .dispatch_enable (dispatch_enable),
    .bist_owns       (bist_owns),
    .credit_grant    (credit_grant),
    .run_start       (run_start),
    .op_write        (op_write),
    .op_read         (op_read),
    .op_address      (op_address),
    .op_background   (op_background),
    .op_invert       (op_invert),
    .op_clear        (op_clear),
    .bank_fail       (bank_fail),
    .bank_fail_pulse (bank_fail_pulse),
    .bank_fail_row   (bank_fail_row),
    .clearing        (status_clearing),
    .running         (status_running),
    .done            (status_done),
    .pass            (status_pass),
    .fail_valid      (fail_valid),
    .fail_row        (fail_row),
    .fail_bank       (fail_bank)
  );

  // register ring
  logic        access_start;
  logic        access_write;
  logic [3:0]  access_address;
  logic [31:0] access_data;
  logic        access_busy;
  logic        response_valid;
  logic [1:0]  response_status;
  logic [31:0] response_data;

  fre_ring_node u_ring_node (
    .clk             (ring_group_clk),
    .rst             (ring_reset),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .access_start    (access_start),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .access_busy     (access_busy),
    .response_valid  (response_valid),
    .response_status (response_status),
    .response_data   (response_data)
  );

  fre_regs u_regs (
    .ring_clk           (ring_group_clk),
    .ring_rst           (ring_reset),
    .core_clk           (group_clk[1]),
    .core_rst           (core_reset[1]),
    .core_reset_in_ring (core_reset_in_ring),
    .ring_reset_in_core (ring_reset_in_core),
    .access_start       (access_start),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_data        (access_data),
    .access_busy        (access_busy),
    .response_valid     (response_valid),
    .response_status    (response_status),
    .response_data      (response_data),
    .bist_start         (bist_start),
    .clearing           (status_clearing),
    .running            (status_running),
    .done               (status_done),
    .pass               (status_pass),
    .bank_fail          (bank_fail),
    .fail_valid         (fail_valid),
    .fail_row           (fail_row),
    .fail_bank          (fail_bank),
    .bank_signature     (bank_signature)
  );

endmodule
