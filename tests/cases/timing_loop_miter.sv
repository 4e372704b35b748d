module im2c_timing_loop_miter (
  input  logic               clk,
  input  logic               rst,
  input  logic               frame_request,
  input  logic signed [15:0] detector_error_i,
  input  logic signed [15:0] detector_error_q,
  input  logic signed [19:0] detector_weight_i,
  input  logic signed [19:0] detector_weight_q,
  input  logic signed [16:0] detector_slope_i,
  input  logic signed [16:0] detector_slope_q,
  input  logic               load_request,
  input  logic         [4:0] load_kp_shift,
  input  logic         [4:0] load_ki_shift,
  input  logic               load_tll_hold,
  input  logic        [17:0] load_delay_init,
  output logic        [17:0] delay_original,
  output logic        [17:0] delay_edited
);

  logic        gap_open;
  logic  [2:0] gap_count;
  logic        detector_valid;
  logic        cfg_load;
  logic  [4:0] cfg_kp_shift;
  logic  [4:0] cfg_ki_shift;
  logic        cfg_tll_hold;
  logic [17:0] cfg_delay_init;
  logic        started = 1'b0;

  // Detector strobes come at least 8 cycles apart, since the RX overrun
  // guard accepts no sample sooner and the frame only delays them.
  assign detector_valid = frame_request & gap_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      gap_count <= 3'd0;
      gap_open <= 1'b1;
    end else if (detector_valid) begin
      gap_count <= 3'd0;
      gap_open <= 1'b0;
    end else if (!gap_open) begin
      gap_count <= gap_count + 3'd1;
      gap_open <= (gap_count == 3'd6);
    end
  end

  // shadows as in the configuration crossing: reset with the core, and
  // changed only on the edge that raises cfg_load, in any cycle here
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_load <= 1'b0;
      cfg_kp_shift <= 5'd8;
      cfg_ki_shift <= 5'd20;
      cfg_tll_hold <= 1'b0;
      cfg_delay_init <= 18'h1_8000;
    end else begin
      cfg_load <= load_request;
      if (load_request) begin
        cfg_kp_shift <= load_kp_shift;
        cfg_ki_shift <= load_ki_shift;
        cfg_tll_hold <= load_tll_hold;
        cfg_delay_init <= load_delay_init;
      end
    end
  end

  im2c_timing_loop u_original (
    .clk               (clk),
    .rst               (rst),
    .data_rst          (rst),
    .detector_valid    (detector_valid),
    .detector_error_i  (detector_error_i),
    .detector_error_q  (detector_error_q),
    .detector_weight_i (detector_weight_i),
    .detector_weight_q (detector_weight_q),
    .detector_slope_i  (detector_slope_i),
    .detector_slope_q  (detector_slope_q),
    .cfg_kp_shift      (cfg_kp_shift),
    .cfg_ki_shift      (cfg_ki_shift),
    .cfg_tll_hold      (cfg_tll_hold),
    .cfg_delay_init    (cfg_delay_init),
    .cfg_load          (cfg_load),
    .tll_delay         (delay_original)
  );

  im2c_timing_loop_edited u_edited (
    .clk               (clk),
    .rst               (rst),
    .data_rst          (rst),
    .detector_valid    (detector_valid),
    .detector_error_i  (detector_error_i),
    .detector_error_q  (detector_error_q),
    .detector_weight_i (detector_weight_i),
    .detector_weight_q (detector_weight_q),
    .detector_slope_i  (detector_slope_i),
    .detector_slope_q  (detector_slope_q),
    .cfg_kp_shift      (cfg_kp_shift),
    .cfg_ki_shift      (cfg_ki_shift),
    .cfg_tll_hold      (cfg_tll_hold),
    .cfg_delay_init    (cfg_delay_init),
    .cfg_load          (cfg_load),
    .tll_delay         (delay_edited)
  );

  // both copies start from one reset, then the delays must agree
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  localparam logic [1:0] OPERATION_FIRST = 2'd1;

  logic [10:0] stage_original;
  logic [10:0] stage_edited;
  logic [10:0] lost;
  logic [10:0] shared;
  logic [17:0] delay_clamped;
  logic [33:0] integrator_clamped;

  assign stage_original = u_original.sequence_stage;
  assign stage_edited = u_edited.sequence_stage;
  assign lost = stage_original & ~stage_edited;
  assign shared = stage_original & stage_edited;
  assign delay_clamped = (cfg_delay_init > 18'h2_FFFF) ? 18'h2_FFFF : cfg_delay_init;
  assign integrator_clamped = (cfg_delay_init > 18'h2_FFFF) ? 34'h2_FFFF_FFFF : {cfg_delay_init, 16'd0};

`ifndef STAGE_LEMMAS
  always_comb begin
    if (started) begin
      assert (delay_original == delay_edited);
    end
  end
`endif

`ifndef STAGE_LEMMAS
`ifndef OUTPUT_ONLY

  // Induction steps. Frame bits that the edited copy lost to a reset of its
  // sequence (lost) belong to frames that started while TLL_HOLD stood, so
  // the original carries them with their hold flag set. Every frame that both
  // copies carry (shared) is younger than any lost one, and its operands,
  // partial sums, accumulator, filter settings and terms agree from the stage
  // at which it owns them.
  always_comb begin
    if (started) begin
      assert ((stage_edited & ~stage_original) == 11'd0);
      assert (u_original.integrator == u_edited.integrator);
      if (cfg_tll_hold & !cfg_load) begin
        assert (stage_edited == 11'd0);
        assert (u_original.integrator == integrator_clamped);
        assert (delay_original == delay_clamped);
      end

      // strobes 8 cycles apart, as the gap counter tells
      for (int newer = 0; newer <= 10; newer++) begin
        for (int older = newer + 1; older <= 10 && older < newer + 8; older++) begin
          assert (!(stage_original[newer] & stage_original[older]));
        end
      end
      for (int position = 0; position <= 6; position++) begin
        if (stage_original[position]) begin
          assert (!gap_open && gap_count == 3'(position));
        end
      end

      // lost frames keep their hold flag along the pipeline
      for (int position = 0; position <= 5; position++) begin
        if (lost[position]) begin
          assert (u_original.frame_hold);
        end
      end
      for (int position = 6; position <= 8; position++) begin
        if (lost[position]) begin
          assert (u_original.filter_hold);
        end
      end
      for (int position = 9; position <= 10; position++) begin
        if (lost[position]) begin
          assert (u_original.terms_hold);
        end
      end

      // shared frames are younger than lost ones by 8 stages or more
      for (int position = 0; position <= 10; position++) begin
        for (int other = 0; other <= 10 && other <= position + 7; other++) begin
          if (shared[position]) begin
            assert (!lost[other]);
          end
        end
      end

      // a frame's first operation is its strobe's
      if (stage_original[0]) begin
        assert (u_original.operand_operation == OPERATION_FIRST);
      end
      if (stage_original[1]) begin
        assert (u_original.partial_operation == OPERATION_FIRST);
      end
      if (stage_edited[0]) begin
        assert (u_edited.operand_operation == OPERATION_FIRST);
      end
      if (stage_edited[1]) begin
        assert (u_edited.partial_operation == OPERATION_FIRST);
      end

      // what a shared frame owns agrees
      if (|shared[7:0]) begin
        assert (u_original.frame_hold == u_edited.frame_hold);
        assert (u_original.frame_kp_shift == u_edited.frame_kp_shift);
        assert (u_original.frame_ki_shift == u_edited.frame_ki_shift);
        assert (u_original.error_i == u_edited.error_i);
        assert (u_original.error_q == u_edited.error_q);
      end
      if (|shared) begin
        assert (u_original.operand_a == u_edited.operand_a);
        assert (u_original.operand_b == u_edited.operand_b);
        assert (u_original.operand_operation == u_edited.operand_operation);
        assert (u_original.operand_rounding == u_edited.operand_rounding);
      end
      if (|shared[10:1]) begin
        assert (u_original.partial_sum == u_edited.partial_sum);
        assert (u_original.partial_carry == u_edited.partial_carry);
        assert (u_original.partial_carry_five == u_edited.partial_carry_five);
        assert (u_original.partial_operation == u_edited.partial_operation);
        assert (u_original.partial_rounding == u_edited.partial_rounding);
      end
      if (|shared[10:2]) begin
        assert (u_original.accumulator == u_edited.accumulator);
      end
      if (|shared[10:6]) begin
        assert (u_original.filter_hold == u_edited.filter_hold);
        assert (u_original.filter_kp_shift == u_edited.filter_kp_shift);
        assert (u_original.filter_ki_shift == u_edited.filter_ki_shift);
      end
      if (|shared[10:9]) begin
        assert (u_original.terms_hold == u_edited.terms_hold);
        assert (u_original.integral_term == u_edited.integral_term);
        assert (u_original.proportional_term == u_edited.proportional_term);
      end
    end
  end
`endif
`endif

`ifdef STAGE_LEMMAS
`define STAGE_LEMMA assert
`else
`define STAGE_LEMMA assume
`endif

  // Stage lemmas. The edit touches only load_delay, so the multiplier
  // stages, the accumulator and the filter terms are the same function of
  // their inputs in both copies. Each lemma states that for one edge, so the
  // induction need not show it again. The lemmas task proves the accumulator
  // and term lemmas here. The partial sums' lemma takes the solver too long
  // through the booth rows, so it is shown by the structural equivalence of
  // the two copies (timing_loop_stages.ys) instead.
  logic operands_before;
  logic partials_before;
  logic terms_before;

  always_ff @(posedge clk) begin
    operands_before <= u_original.operand_a == u_edited.operand_a
                     && u_original.operand_b == u_edited.operand_b
                     && u_original.operand_operation == u_edited.operand_operation
                     && u_original.operand_rounding == u_edited.operand_rounding;
    partials_before <= u_original.partial_sum == u_edited.partial_sum
                     && u_original.partial_carry == u_edited.partial_carry
                     && u_original.partial_carry_five == u_edited.partial_carry_five
                     && u_original.partial_operation == u_edited.partial_operation
                     && u_original.partial_rounding == u_edited.partial_rounding
                     && (u_original.accumulator == u_edited.accumulator
                         || u_original.partial_operation == OPERATION_FIRST);
    terms_before <= u_original.accumulator == u_edited.accumulator
                  && u_original.filter_hold == u_edited.filter_hold
                  && u_original.filter_kp_shift == u_edited.filter_kp_shift
                  && u_original.filter_ki_shift == u_edited.filter_ki_shift
                  && stage_original[8] && stage_edited[8];
  end

  always_comb begin
    if (started) begin
      if (operands_before) begin
        assume (u_original.partial_sum == u_edited.partial_sum);
        assume (u_original.partial_carry == u_edited.partial_carry);
        assume (u_original.partial_carry_five == u_edited.partial_carry_five);
      end
      if (partials_before) begin
        `STAGE_LEMMA (u_original.accumulator == u_edited.accumulator);
      end
      if (terms_before) begin
        `STAGE_LEMMA (u_original.integral_term == u_edited.integral_term);
        `STAGE_LEMMA (u_original.proportional_term == u_edited.proportional_term);
      end
    end
  end

endmodule
