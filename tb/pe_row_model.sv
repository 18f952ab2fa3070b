// PE row credit model for one child
module pe_row_model (
  input  logic clk,
  input  int   child,
  input  logic flush,
  input  logic spurious,
  input  logic row_valid,
  input  logic [1:0] mode,
  output logic credit,
  output int   held,
  output int   violations
);

  // Return modes: short returns each credit 0 to 3 cycles after its row, long returns the
  // credits 20 to 40 cycles after the child has gone quiet, hold keeps them until the mode
  // changes, and never drops them.
  localparam logic [1:0] MODE_SHORT = 2'd0;
  localparam logic [1:0] MODE_LONG = 2'd1;
  localparam logic [1:0] MODE_HOLD = 2'd2;
  localparam logic [1:0] MODE_NEVER = 2'd3;

  localparam int ENTRIES = 16;
  localparam longint UNSCHEDULED = -1;
  localparam int QUIET_CYCLES = 8;

  logic credit_next;
  logic credit_counts;
  longint cycle;
  longint due [ENTRIES];
  int pending;
  int quiet;
  int index;

  initial begin
    credit = 1'b0;
    credit_next = 1'b0;
    credit_counts = 1'b0;
    held = 8;
    violations = 0;
    cycle = 0;
    pending = 0;
    quiet = 0;
    for (index = 0; index < ENTRIES; index++) begin
      due[index] = UNSCHEDULED;
    end
  end

  always @(posedge clk) begin
    automatic int next_held = held;
    automatic int next_pending = pending;
    automatic logic send = 1'b0;

    cycle <= cycle + 1;
    credit_next = 1'b0;
    credit_counts <= 1'b0;

    if (flush) begin
      held <= 8;
      pending <= 0;
      quiet <= 0;
      credit_next = spurious;
    end else begin
      // row spends a credit
      if (row_valid) begin
        if (next_held <= 0) begin
          violations <= violations + 1;
          $display("ERROR: child %0d wrote a row with no credit at %0t", child, $realtime);
        end else begin
          next_held--;
          if (mode != MODE_NEVER && next_pending < ENTRIES) begin
            due[next_pending] = (mode == MODE_SHORT) ? cycle + longint'($urandom_range(0, 3)) : UNSCHEDULED;
            next_pending++;
          end
        end
      end

      // schedule held credits
      quiet <= row_valid ? 0 : quiet + 1;
      for (index = 0; index < next_pending; index++) begin
        if (due[index] == UNSCHEDULED) begin
          case (mode)
            MODE_SHORT: due[index] = cycle + longint'($urandom_range(0, 3));
            MODE_LONG: begin
              if (quiet >= QUIET_CYCLES) begin
                due[index] = cycle + longint'($urandom_range(20, 40));
              end
            end
            MODE_HOLD, MODE_NEVER: ;
          endcase
        end
      end

      // one pulse per cycle, oldest first
      if (next_pending > 0 && due[0] != UNSCHEDULED && due[0] <= cycle) begin
        send = 1'b1;
        for (index = 0; index < ENTRIES - 1; index++) begin
          due[index] = due[index + 1];
        end
        due[ENTRIES - 1] = UNSCHEDULED;
        next_pending--;
      end

      // A pulse counts from the cycle after the one that carries it. A pulse with every
      // credit already back is a fault of the PE row, which the child must ignore.
      credit_next = send || (spurious && next_held == 8 && !credit_counts);
      credit_counts <= send;
      held <= next_held + (credit_counts ? 1 : 0);
      pending <= next_pending;
    end
  end

  // drive the pulse after the edge, never at it
  always @(posedge clk) begin
    #(0.2ns);
    credit = credit_next;
  end

endmodule
