module column_unit
  import ldpc_pkg::*;
#(
  parameter int TAG_W = 8
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  input  logic [TAG_W-1:0]  in_tag,
  input  logic              first_iter,
  input  logic [4:0]        slot,
  input  logic [3:0]        h0,
  input  logic [3:0]        h1,
  input  logic [3:0]        z_old,
  input  logic [11:0]       llr,
  input  logic [COPY_W-1:0] old0,
  input  logic [COPY_W-1:0] old1,

  output logic              out_valid,
  output logic [TAG_W-1:0]  out_tag,
  output logic [3:0]        z_new,
  output logic [4*DEV_W-1:0] dev0,
  output logic [3:0]        syn0,
  output logic [4*DEV_W-1:0] dev1,
  output logic [3:0]        syn1
);

  localparam int LOGIC_STAGES = 5;
  localparam int ALIGN_STAGES = CU_LATENCY - LOGIC_STAGES;
  localparam int RESULT_W = 4 + 2 * (4 * DEV_W + 4);

  // valid and tag
  logic [CU_LATENCY-1:0] valid_pipe;
  logic [TAG_W-1:0]      tag_pipe [CU_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[CU_LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= in_tag;
    for (int i = 1; i < CU_LATENCY; i++) begin
      tag_pipe[i] <= tag_pipe[i-1];
    end
  end

  assign out_valid = valid_pipe[CU_LATENCY-1];
  assign out_tag = tag_pipe[CU_LATENCY-1];

  // U0: extra column and message offsets
  logic [15:1][4:0] extra0;
  logic [15:1][4:0] extra1;
  logic [15:0][4:0] intrinsic_rel;
  logic [3:0]       offset0;
  logic [3:0]       offset1;

  extra_column u_extra0 (
    .copy  (old0),
    .slot  (slot),
    .extra (extra0)
  );

  extra_column u_extra1 (
    .copy  (old1),
    .slot  (slot),
    .extra (extra1)
  );

  intrinsic u_intrinsic (
    .llr (llr),
    .rel (intrinsic_rel)
  );

  assign offset0 = gf_mul(h0, z_old) ^ old0[59:56];
  assign offset1 = gf_mul(h1, z_old) ^ old1[59:56];

  // the first iteration reads no copy or old decision, so both are forced to
  // zero here, which also keeps unknown values out of the message selects
  logic [15:1][4:0] u1_extra0;
  logic [15:1][4:0] u1_extra1;
  logic [4:0]       u1_intrinsic_zero;
  logic [15:1][3:0] u1_intrinsic_rest;
  logic [3:0]       u1_offset0;
  logic [3:0]       u1_offset1;
  logic [3:0]       u1_h0;
  logic [3:0]       u1_h1;

  always_ff @(posedge clk) begin
    u1_extra0 <= first_iter ? '0 : extra0;
    u1_extra1 <= first_iter ? '0 : extra1;
    u1_offset0 <= first_iter ? '0 : offset0;
    u1_offset1 <= first_iter ? '0 : offset1;
    u1_intrinsic_zero <= intrinsic_rel[0];

    // only x = 0 can reach 16, when all four LLRs are -4 and so d = 15
    for (int x = 1; x < 16; x++) begin
      u1_intrinsic_rest[x] <= intrinsic_rel[x][3:0];
    end

    u1_h0 <= h0;
    u1_h1 <= h1;
  end

  // U1: messages to the variable domain and the variable update
  logic [15:0][4:0] channel_rel;
  logic [15:0][4:0] message0;
  logic [15:0][4:0] message1;
  logic [15:0][4:0] app;
  logic [15:0][4:0] outgoing0;
  logic [15:0][4:0] outgoing1;

  always_comb begin
    channel_rel[0] = u1_intrinsic_zero;
    for (int x = 1; x < 16; x++) begin
      channel_rel[x] = {1'b0, u1_intrinsic_rest[x]};
    end
  end

  field_permute u_message0 (
    .in_value  ({u1_extra0, 5'd0}),
    .coef      (u1_h0),
    .offset    (u1_offset0),
    .out_value (message0)
  );

  field_permute u_message1 (
    .in_value  ({u1_extra1, 5'd0}),
    .coef      (u1_h1),
    .offset    (u1_offset1),
    .out_value (message1)
  );

  always_comb begin
    for (int x = 0; x < 16; x++) begin
      logic [5:0] with0;
      logic [5:0] with1;
      logic [6:0] total;
      with0 = 6'(channel_rel[x]) + 6'(message0[x]);
      with1 = 6'(channel_rel[x]) + 6'(message1[x]);
      total = 7'(with0) + 7'(message1[x]);
      outgoing0[x] = (with1 > 6'(REL_MAX)) ? 5'(REL_MAX) : with1[4:0];
      outgoing1[x] = (with0 > 6'(REL_MAX)) ? 5'(REL_MAX) : with0[4:0];
      app[x] = (total > 7'(REL_MAX)) ? 5'(REL_MAX) : total[4:0];
    end
  end

  logic [15:0][4:0] u2_app;
  logic [15:0][4:0] u2_outgoing0;
  logic [15:0][4:0] u2_outgoing1;
  logic [3:0]       u2_h0;
  logic [3:0]       u2_h1;

  always_ff @(posedge clk) begin
    u2_app <= app;
    u2_outgoing0 <= outgoing0;
    u2_outgoing1 <= outgoing1;
    u2_h0 <= u1_h0;
    u2_h1 <= u1_h1;
  end

  // U2: decision
  logic [3:0] decision;

  argmin16 u_decision (
    .value (u2_app),
    .index (decision)
  );

  logic [15:0][4:0] u3_outgoing0;
  logic [15:0][4:0] u3_outgoing1;
  logic [3:0]       u3_decision;
  logic [3:0]       u3_h0;
  logic [3:0]       u3_h1;
  logic [3:0]       u3_inverse0;
  logic [3:0]       u3_inverse1;

  always_ff @(posedge clk) begin
    u3_outgoing0 <= u2_outgoing0;
    u3_outgoing1 <= u2_outgoing1;
    u3_decision <= decision;
    u3_h0 <= u2_h0;
    u3_h1 <= u2_h1;
    u3_inverse0 <= gf_inv(u2_h0);
    u3_inverse1 <= gf_inv(u2_h1);
  end

  // U3: deviations by check element, relative to the decision
  logic [15:0][4:0] aligned0;
  logic [15:0][4:0] aligned1;
  logic [15:1][4:0] deviation0;
  logic [15:1][4:0] deviation1;

  field_permute u_aligned0 (
    .in_value  (u3_outgoing0),
    .coef      (u3_inverse0),
    .offset    (u3_decision),
    .out_value (aligned0)
  );

  field_permute u_aligned1 (
    .in_value  (u3_outgoing1),
    .coef      (u3_inverse1),
    .offset    (u3_decision),
    .out_value (aligned1)
  );

  always_comb begin
    for (int e = 1; e < 16; e++) begin
      deviation0[e] = (aligned0[e] > aligned0[0]) ? aligned0[e] - aligned0[0] : 5'd0;
      deviation1[e] = (aligned1[e] > aligned1[0]) ? aligned1[e] - aligned1[0] : 5'd0;
    end
  end

  logic [15:1][4:0] u4_deviation0;
  logic [15:1][4:0] u4_deviation1;
  logic [3:0]       u4_decision;
  logic [3:0]       u4_syndrome0;
  logic [3:0]       u4_syndrome1;

  always_ff @(posedge clk) begin
    u4_deviation0 <= deviation0;
    u4_deviation1 <= deviation1;
    u4_decision <= u3_decision;
    u4_syndrome0 <= gf_mul(u3_h0, u3_decision);
    u4_syndrome1 <= gf_mul(u3_h1, u3_decision);
  end

  // U4: four smallest deviations of each port
  logic [3:0][DEV_W-1:0] kept0;
  logic [3:0][DEV_W-1:0] kept1;

  smallest_four u_kept0 (
    .dev   (u4_deviation0),
    .entry (kept0)
  );

  smallest_four u_kept1 (
    .dev   (u4_deviation1),
    .entry (kept1)
  );

  // results wait ALIGN_STAGES cycles to meet the bank merge cycle
  logic [RESULT_W-1:0] result [ALIGN_STAGES+1];

  always_ff @(posedge clk) begin
    result[0] <= {u4_decision, kept0, u4_syndrome0, kept1, u4_syndrome1};
    for (int i = 1; i <= ALIGN_STAGES; i++) begin
      result[i] <= result[i-1];
    end
  end

  assign {z_new, dev0, syn0, dev1, syn1} = result[ALIGN_STAGES];

  // the extra column takes the minimum by entry order, which holds only for
  // copies sorted by rel as the merge writes them
  function automatic logic sorted_by_rel(input logic [COPY_W-1:0] copy);
    logic sorted;
    sorted = 1'b1;
    for (int k = 1; k < 4; k++) begin
      if (copy[ENTRY_W*k +: 5] < copy[ENTRY_W*(k-1) +: 5]) begin
        sorted = 1'b0;
      end
    end
    return sorted;
  endfunction

  copy_order : assert property (
    @(posedge clk) disable iff (!rst_n)
    !in_valid || first_iter || (sorted_by_rel(old0) && sorted_by_rel(old1))
  );

endmodule
