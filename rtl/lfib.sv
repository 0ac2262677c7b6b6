// Sanglier-LFIB label lookup engine
module lfib
  import lfib_pkg::*;
#(
  parameter int RECIRC_LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [1:0]   prs_valid,
  output logic         prs_ready,
  input  logic [255:0] prs_lse,
  input  logic [5:0]   prs_count,
  input  logic [15:0]  prs_iface,
  input  logic [11:0]  prs_slot,

  output logic [1:0]   res_valid,
  input  logic         res_ready,
  output logic [11:0]  res_slot,
  output logic [5:0]   res_op,
  output logic [3:0]   res_push,
  output logic [127:0] res_lse,
  output logic [31:0]  res_next_hop,
  output logic [1:0]   res_exception,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [17:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  // Scan insertion connects the chains after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int LANES = NEW_LANES + RECIRC_LANES;

  // Core reset
  logic rst_n_sync;
  logic core_reset;

  // Table access port
  logic ta_valid;
  logic ta_write;
  logic [1:0] ta_table;
  logic [13:0] ta_index;
  logic [CODE_BITS-1:0] ta_wdata;
  logic ta_done;
  logic [CODE_BITS-1:0] ta_rdata;
  logic label_want;
  logic space_want;
  logic label_grant;
  logic label_force;
  logic label_withdrawn;
  logic space_grant;
  logic context_read;
  logic context_write;
  logic [DATA_BITS-1:0] context_word;
  logic label_issue;
  logic table_waiting;
  logic label_write_pending;
  logic context_write_pending;
  logic [31:0] space_rdata;
  logic [CODE_BITS-1:0] table_code;

  // Ingress and admission
  logic [STAMP_BITS-1:0] now;
  logic [1:0][CREDIT_BITS-1:0] credit_pick;
  logic credit_ok_next;
  logic [1:0] credit_return;
  logic admit_ok_next;
  logic [1:0] new_may_stay;
  logic [1:0][IFACE_BITS-1:0] new_key;
  logic [1:0] new_load;
  pass_t [1:0] new_load_desc;
  logic [1:0][IFACE_BITS-1:0] new_load_key;
  logic [1:0] new_reread_done;
  logic [1:0][DATA_BITS-1:0] new_word;
  logic [1:0] arrive_valid;
  logic [1:0][2:0] arrive_bank;
  logic [1:0][2:0] arrive_second_bank;
  logic [1:0][2:0] arrive_count;
  logic [1:0] head_counted;
  logic [1:0][2:0] head_bank;
  logic [5:0] inflight;

  // Resolvers and arbitration
  logic [LANES-1:0] fresh_req;
  logic [LANES-1:0] fresh_lane_only;
  logic [LANES-1:0] fresh_first;
  logic [LANES-1:0][2:0] fresh_bank;
  logic [LANES-1:0][STAMP_BITS-1:0] fresh_due;
  logic [LANES-1:0] retry_req;
  logic [LANES-1:0] retry_lane_only;
  logic [LANES-1:0] retry_held;
  logic [LANES-1:0][2:0] retry_bank;
  logic [LANES-1:0][STAMP_BITS-1:0] retry_due;
  logic [LANES-1:0] fresh_win;
  logic [LANES-1:0] retry_win;
  logic [LANES-1:0] fresh_withdrawn;
  logic [LANES-1:0] retry_loses;
  logic [LANES-1:0] fresh_loses;
  logic [LANES-1:0] retry_behind_recirc;
  logic [LANES-1:0] fresh_behind_recirc;
  logic [LANES-1:0] store;
  logic [LANES-1:0] go;
  lookup_t [LANES-1:0] lookup;

  // Recirculation
  logic [RECIRC_LANES-1:0] recirc_may_stay;
  logic [RECIRC_LANES-1:0][CONTEXT_BITS-1:0] recirc_key;
  logic [RECIRC_LANES-1:0] recirc_load;
  pass_t [RECIRC_LANES-1:0] recirc_load_desc;
  logic [RECIRC_LANES-1:0][CONTEXT_BITS-1:0] recirc_load_key;
  logic [RECIRC_LANES-1:0][DATA_BITS-1:0] recirc_word;
  logic [2:0] dispatched;

  // Bank access and lanes
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_read;
  logic [LANES-1:0][BANKS-1:0] lane_select;
  carried_t [LANES-1:0] lane_carried;
  logic [BANKS-1:0][CODE_BITS-1:0] bank_rdata;
  logic [LANES-1:0] return_valid;
  logic [LANES-1:0] return_read;
  logic [LANES-1:0][CODE_BITS-1:0] return_code;
  carried_t [LANES-1:0] return_carried;
  logic [LANES-1:0] checked_valid;
  logic [LANES-1:0] checked_fixed;
  logic [LANES-1:0] checked_failed;
  logic [LANES-1:0][DATA_BITS-1:0] checked_data;
  carried_t [LANES-1:0] checked_carried;
  logic [LANES-1:0] result_valid;
  logic [LANES-1:0][CREDIT_BITS-1:0] result_credit;
  result_t [LANES-1:0] result;
  logic [LANES-1:0][LEFT_BITS-1:0] result_left;
  logic [LANES-1:0] finish;
  logic [LANES-1:0] recirc_valid;
  recirc_t [LANES-1:0] recirc;
  pass_t [LANES-1:0] grant_desc;
  logic [BANKS-1:0] bank_granted;
  pass_t [LANES-1:0] return_desc;
  logic [LANES-1:0][2:0] return_op;
  logic [2:0] ecc_fixed_events;
  logic [2:0] ecc_failed_events;

  assign scan_out = '0;

  lfib_sync u_rst_sync (
    .clk(clk),
    .d(rst_n),
    .q(rst_n_sync)
  );

  assign core_reset = ~rst_n_sync;

  lfib_control u_control (
    .clk(clk),
    .core_reset(core_reset),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .ta_valid(ta_valid),
    .ta_write(ta_write),
    .ta_table(ta_table),
    .ta_index(ta_index),
    .ta_wdata(ta_wdata),
    .ta_done(ta_done),
    .ta_rdata(ta_rdata),
    .ecc_fixed_events(ecc_fixed_events),
    .ecc_failed_events(ecc_failed_events),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_exception(res_exception),
    .res_op(res_op),
    .inflight(inflight)
  );

  lfib_table_access u_table_access (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .ta_valid(ta_valid),
    .ta_write(ta_write),
    .ta_table(ta_table),
    .ta_done(ta_done),
    .ta_rdata(ta_rdata),
    .label_want(label_want),
    .space_want(space_want),
    .label_grant(label_grant),
    .label_withdrawn(label_withdrawn),
    .space_grant(space_grant),
    .label_issue(label_issue),
    .context_read(context_read),
    .context_write(context_write),
    .waiting(table_waiting),
    .label_write_pending(label_write_pending),
    .context_write_pending(context_write_pending),
    .space_rdata(space_rdata),
    .context_word(context_word),
    .label_rdata(table_code)
  );

  lfib_ingress u_ingress (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .prs_valid(prs_valid),
    .prs_ready(prs_ready),
    .prs_lse(prs_lse),
    .prs_count(prs_count),
    .prs_iface(prs_iface),
    .prs_slot(prs_slot),
    .now(now),
    .credit_pick(credit_pick),
    .credit_ok_next(credit_ok_next),
    .credit_return(credit_return),
    .admit_ok_next(admit_ok_next),
    .space_want(space_want),
    .space_grant(space_grant),
    .space_write(ta_write),
    .space_index(ta_index[IFACE_BITS-1:0]),
    .space_wdata(ta_wdata[31:0]),
    .space_rdata(space_rdata),
    .may_stay(new_may_stay),
    .fresh_key(new_key),
    .load(new_load),
    .load_desc(new_load_desc),
    .load_key(new_load_key),
    .reread_done(new_reread_done),
    .table_word(new_word),
    .arrive_valid(arrive_valid),
    .arrive_bank(arrive_bank),
    .arrive_second_bank(arrive_second_bank),
    .arrive_count(arrive_count),
    .head_counted(head_counted),
    .head_bank(head_bank)
  );

  lfib_admission #(
    .LANES(LANES)
  ) u_admission (
    .clk(clk),
    .reset(core_reset),
    .arrive_valid(arrive_valid),
    .arrive_bank(arrive_bank),
    .arrive_second_bank(arrive_second_bank),
    .arrive_count(arrive_count),
    .grant_valid(lane_valid),
    .grant_desc(grant_desc),
    .bank_granted(bank_granted),
    .read_valid(return_valid),
    .read_desc(return_desc),
    .read_op(return_op),
    .finish(finish),
    .dispatched(dispatched),
    .dispatch(recirc_load),
    .dispatch_desc(recirc_load_desc),
    .table_waiting(table_waiting),
    .label_write_pending(label_write_pending),
    .label_write_bank(ta_index[2:0]),
    .ready(prs_ready),
    .head_counted(head_counted),
    .head_bank(head_bank),
    .retry_req(retry_req),
    .retry_bank(retry_bank),
    .fresh_bank(fresh_bank),
    .retry_loses(retry_loses),
    .fresh_loses(fresh_loses),
    .retry_behind_recirc(retry_behind_recirc),
    .fresh_behind_recirc(fresh_behind_recirc),
    .admit_ok_next(admit_ok_next)
  );

  // Lanes 0 and 1 take new descriptors, the others recirculated passes
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    localparam bit NEW = l < NEW_LANES;
    localparam int KEY_BITS = NEW ? IFACE_BITS : CONTEXT_BITS;
    logic load;
    pass_t load_desc;
    logic [KEY_BITS-1:0] load_key;
    logic reread_done;
    logic may_stay;
    logic [KEY_BITS-1:0] fresh_key;
    logic [DATA_BITS-1:0] table_word;
    logic write_pending;
    logic context_pending;

    if (NEW) begin : gen_new
      assign load = new_load[l];
      assign load_desc = new_load_desc[l];
      assign load_key = new_load_key[l];
      assign reread_done = new_reread_done[l];
      assign table_word = new_word[l];
      assign write_pending = 1'b0;
      assign context_pending = 1'b0;
      assign new_may_stay[l] = may_stay;
      assign new_key[l] = fresh_key;
    end else begin : gen_recirc
      assign load = recirc_load[l-NEW_LANES];
      assign load_desc = recirc_load_desc[l-NEW_LANES];
      assign load_key = recirc_load_key[l-NEW_LANES];
      assign reread_done = 1'b0;
      assign table_word = recirc_word[l-NEW_LANES];
      assign write_pending = label_write_pending;
      assign context_pending = context_write_pending;
      assign recirc_may_stay[l-NEW_LANES] = may_stay;
      assign recirc_key[l-NEW_LANES] = fresh_key;
    end

    lfib_resolver #(
      .KEY_BITS(KEY_BITS),
      .RECIRC(!NEW)
    ) u_resolver (
      .clk(clk),
      .reset(core_reset),
      .scan_en(scan_en),
      .now(now),
      .load(load),
      .load_desc(load_desc),
      .load_key(load_key),
      .reread_done(reread_done),
      .may_stay(may_stay),
      .fresh_key(fresh_key),
      .table_word(table_word),
      .label_write_pending(write_pending),
      .ta_index(ta_index),
      .context_write_pending(context_pending),
      .context_write_word(ta_wdata[DATA_BITS-1:0]),
      .fresh_req(fresh_req[l]),
      .fresh_lane_only(fresh_lane_only[l]),
      .fresh_first(fresh_first[l]),
      .fresh_bank(fresh_bank[l]),
      .fresh_due(fresh_due[l]),
      .retry_req(retry_req[l]),
      .retry_lane_only(retry_lane_only[l]),
      .retry_held(retry_held[l]),
      .retry_bank(retry_bank[l]),
      .retry_due(retry_due[l]),
      .fresh_grant(fresh_win[l]),
      .retry_win(retry_win[l]),
      .fresh_withdrawn(fresh_withdrawn[l]),
      .lane_go(go[l]),
      .lane_lookup(lookup[l])
    );

    // The crossbar keeps a lane's lookup for the cycle after its grant only,
    // so it may store it whenever the lane asks, and its clock gate stays off
    // the grant path
    assign store[l] = fresh_req[l] | retry_req[l];
    assign grant_desc[l] = lane_carried[l].desc;
    assign return_desc[l] = return_carried[l].desc;
    assign return_op[l] = return_code[l][31:29];

    lfib_return_mux u_return (
      .clk(clk),
      .reset(core_reset),
      .scan_en(scan_en),
      .valid(lane_valid[l]),
      .read(lane_read[l]),
      .select(lane_select[l]),
      .carried(lane_carried[l]),
      .bank_rdata(bank_rdata),
      .out_valid(return_valid[l]),
      .out_read(return_read[l]),
      .out_code(return_code[l]),
      .out_carried(return_carried[l])
    );

    lfib_secded_stage u_secded (
      .clk(clk),
      .reset(core_reset),
      .scan_en(scan_en),
      .valid(return_valid[l]),
      .read(return_read[l]),
      .code(return_code[l]),
      .carried(return_carried[l]),
      .out_valid(checked_valid[l]),
      .out_fixed(checked_fixed[l]),
      .out_failed(checked_failed[l]),
      .out_data(checked_data[l]),
      .out_carried(checked_carried[l])
    );

    lfib_action u_action (
      .clk(clk),
      .reset(core_reset),
      .scan_en(scan_en),
      .now(now),
      .valid(checked_valid[l]),
      .failed(checked_failed[l]),
      .data(checked_data[l]),
      .carried(checked_carried[l]),
      .result_valid(result_valid[l]),
      .result_credit(result_credit[l]),
      .result(result[l]),
      .result_left(result_left[l]),
      .finish(finish[l]),

      .recirc_valid(recirc_valid[l]),
      .recirc(recirc[l])
    );
  end

  // A posted label write that holds a recirculated retry pass takes its bank
  // ahead of every pass; one that made a fresh pass withdraw its grant takes
  // the bank that the pass left
  assign label_force = label_want & ta_write & (retry_held != '0);
  assign label_withdrawn = fresh_withdrawn != '0;

  lfib_arbiter #(
    .LANES(LANES)
  ) u_arbiter (
    .table_req(label_want),
    .table_force(label_force),
    .table_bank(ta_index[2:0]),
    .fresh_req(fresh_req),
    .fresh_lane_only(fresh_lane_only),
    .fresh_first(fresh_first),
    .fresh_bank(fresh_bank),
    .fresh_due(fresh_due),
    .retry_req(retry_req),
    .retry_lane_only(retry_lane_only),
    .retry_bank(retry_bank),
    .retry_due(retry_due),
    .fresh_win(fresh_win),
    .retry_win(retry_win),
    .table_win(label_grant),
    .bank_granted(bank_granted),
    .retry_loses(retry_loses),
    .fresh_loses(fresh_loses),
    .retry_behind_recirc(retry_behind_recirc),
    .fresh_behind_recirc(fresh_behind_recirc)
  );

  lfib_crossbar #(
    .LANES(LANES)
  ) u_crossbar (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .store(store),
    .go(go),
    .lookup(lookup),
    .table_want(label_want),
    .table_go(label_issue),
    .table_write(ta_write),
    .table_index(ta_index),
    .table_wdata(ta_wdata[CODE_BITS-1:0]),
    .lane_valid(lane_valid),
    .lane_read(lane_read),
    .lane_select(lane_select),
    .lane_carried(lane_carried),
    .table_rdata(table_code),
    .bank_rdata(bank_rdata)
  );

  lfib_recirc #(
    .LANES(LANES),
    .RECIRC_LANES(RECIRC_LANES)
  ) u_recirc (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .in_valid(recirc_valid),
    .in_rec(recirc),
    .may_stay(recirc_may_stay),
    .fresh_key(recirc_key),
    .load(recirc_load),
    .load_desc(recirc_load_desc),
    .load_key(recirc_load_key),
    .table_word(recirc_word),
    .dispatched(dispatched),
    .access_read(context_read),
    .access_write(context_write),
    .access_index(ta_index[CONTEXT_BITS-1:0]),
    .access_wdata(ta_wdata[DATA_BITS-1:0]),
    .access_word(context_word),
    .write_pending(context_write_pending),
    .pending_index(ta_index[CONTEXT_BITS-1:0])
  );

  lfib_egress #(
    .LANES(LANES)
  ) u_egress (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .write(result_valid),
    .write_credit(result_credit),
    .write_result(result),
    .write_left(result_left),
    .credit_take(prs_ready),
    .credit_return(credit_return),
    .credit_pick(credit_pick),
    .credit_ok_next(credit_ok_next),
    .arrive_valid(arrive_valid),
    .inflight(inflight),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_slot(res_slot),
    .res_op(res_op),
    .res_push(res_push),
    .res_lse(res_lse),
    .res_next_hop(res_next_hop),
    .res_exception(res_exception)
  );

  // SEC-DED events of the passes in the action stage
  always_comb begin
    ecc_fixed_events = '0;
    ecc_failed_events = '0;
    for (int l = 0; l < LANES; l++) begin
      ecc_fixed_events = ecc_fixed_events + 3'(checked_fixed[l]);
      ecc_failed_events = ecc_failed_events + 3'(checked_failed[l]);
    end
  end

endmodule
