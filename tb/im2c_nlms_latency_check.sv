module im2c_nlms_latency_check #(
  parameter int NLMS_TAPS = 12,
  parameter int LIMIT = 16,
  parameter int DEPTH = 4
) (
  input logic                 clk,
  input logic                 rst,
  input logic                 error_load,
  input logic [NLMS_TAPS-1:0] frame_update
);

  // landing enables as each tap sees them at its own ports
  logic [NLMS_TAPS-1:0] lands_real;
  logic [NLMS_TAPS-1:0] lands_imag;

  for (genvar tap = 0; tap < NLMS_TAPS; tap++) begin : landing
    assign lands_real[tap] = taps[tap].u_tap.update_real;
    assign lands_imag[tap] = taps[tap].u_tap.update_imag;
  end

  // Each error that enables a tap's update leaves its edge number in that
  // tap's real and imaginary queues; each landing takes the oldest entry.
  longint unsigned cycle = 0;
  longint unsigned error_cycle = 0;
  bit              error_taken = 1'b0;
  longint unsigned stamp_real [NLMS_TAPS][DEPTH];
  longint unsigned stamp_imag [NLMS_TAPS][DEPTH];
  int              count_real [NLMS_TAPS];
  int              count_imag [NLMS_TAPS];
  bit              late_real [NLMS_TAPS];
  bit              late_imag [NLMS_TAPS];
  longint unsigned latency_max = 0;
  longint unsigned landings = 0;

  initial begin
    for (int tap = 0; tap < NLMS_TAPS; tap++) begin
      count_real[tap] = 0;
      count_imag[tap] = 0;
      late_real[tap] = 1'b0;
      late_imag[tap] = 1'b0;
    end
  end

  function automatic void land(input int tap, input string part, input longint unsigned stamp);
    longint unsigned latency;
    latency = cycle - stamp;
    landings++;
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (latency > LIMIT) begin
      $error("nlms_update_latency: tap %0d %s update landed %0d cycles after its error (edge %0d), limit %0d",
             tap, part, latency, stamp, LIMIT);
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst !== 1'b0) begin
      error_taken = 1'b0;
      for (int tap = 0; tap < NLMS_TAPS; tap++) begin
        count_real[tap] = 0;
        count_imag[tap] = 0;
        late_real[tap] = 1'b0;
        late_imag[tap] = 1'b0;
      end
    end else begin
      // landings at this edge
      for (int tap = 0; tap < NLMS_TAPS; tap++) begin
        if (lands_real[tap] === 1'b1) begin
          if (count_real[tap] == 0) begin
            $error("nlms_update_latency: tap %0d real update landed with no error waiting", tap);
          end else begin
            land(tap, "real", stamp_real[tap][0]);
            for (int entry = 1; entry < DEPTH; entry++) begin
              stamp_real[tap][entry - 1] = stamp_real[tap][entry];
            end
            count_real[tap]--;
            late_real[tap] = 1'b0;
          end
        end
        if (lands_imag[tap] === 1'b1) begin
          if (count_imag[tap] == 0) begin
            $error("nlms_update_latency: tap %0d imaginary update landed with no error waiting", tap);
          end else begin
            land(tap, "imaginary", stamp_imag[tap][0]);
            for (int entry = 1; entry < DEPTH; entry++) begin
              stamp_imag[tap][entry - 1] = stamp_imag[tap][entry];
            end
            count_imag[tap]--;
            late_imag[tap] = 1'b0;
          end
        end
      end

      // The error loads at the edge after error_load, and the update
      // enables are latched at the same edge, so they are read one edge on.
      if (error_taken) begin
        for (int tap = 0; tap < NLMS_TAPS; tap++) begin
          if (frame_update[tap] === 1'b1) begin
            if (count_real[tap] == DEPTH || count_imag[tap] == DEPTH) begin
              $error("nlms_update_latency: tap %0d has %0d errors waiting for their updates", tap, DEPTH);
            end else begin
              stamp_real[tap][count_real[tap]] = error_cycle;
              stamp_imag[tap][count_imag[tap]] = error_cycle;
              count_real[tap]++;
              count_imag[tap]++;
            end
          end
        end
      end
      error_taken = (error_load === 1'b1);
      error_cycle = cycle;

      // an update that has not landed within the limit fails at once
      for (int tap = 0; tap < NLMS_TAPS; tap++) begin
        if (count_real[tap] > 0 && !late_real[tap] && cycle - stamp_real[tap][0] > LIMIT) begin
          $error("nlms_update_latency: tap %0d real update of the error at edge %0d not landed after %0d cycles",
                 tap, stamp_real[tap][0], LIMIT);
          late_real[tap] = 1'b1;
        end
        if (count_imag[tap] > 0 && !late_imag[tap] && cycle - stamp_imag[tap][0] > LIMIT) begin
          $error("nlms_update_latency: tap %0d imaginary update of the error at edge %0d not landed after %0d cycles",
                 tap, stamp_imag[tap][0], LIMIT);
          late_imag[tap] = 1'b1;
        end
      end
    end
  end

  final begin
    $display("NLMS_LATENCY max %0d cycles over %0d updates, limit %0d", latency_max, landings, LIMIT);
  end

endmodule

bind im2c_nlms im2c_nlms_latency_check #(
  .NLMS_TAPS (NLMS_TAPS)
) u_latency_check (
  .clk          (clk),
  .rst          (rst),
  .error_load   (rx_start),
  .frame_update (frame_update)
);
