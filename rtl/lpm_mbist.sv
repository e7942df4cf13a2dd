module lpm_mbist #(
  parameter int MACROS = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              running,
  output logic              done,
  output logic              fail,
  output logic              bist_en,
  output logic [MACROS-1:0] select,
  output logic              write,
  output logic              read,
  output logic [7:0]        addr,
  output logic              background,
  output logic              expect_valid,
  output logic              expected,
  input  logic [MACROS-1:0] mismatch
);

  typedef enum logic [2:0] {
    IDLE,
    RISE,
    MARCH,
    SETTLE,
    FALL
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic [7:0] position;
  logic       second;
  logic [1:0] settle_count;
  logic       op_write;
  logic       last_op;
  logic       read_delay;
  logic       expected_delay;

  // March C-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  assign op_write = element == 3'd0 || second;
  assign last_op = element == 3'd5 && position == 8'd255;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      bist_en <= 1'b0;
      select <= '0;
      element <= '0;
      position <= '0;
      second <= 1'b0;
      settle_count <= '0;
      write <= 1'b0;
      read <= 1'b0;
      addr <= '0;
      background <= 1'b0;
    end else begin
      write <= 1'b0;
      read <= 1'b0;
      unique case (state)
        IDLE: begin
          if (start) begin
            state <= RISE;
            done <= 1'b0;
            select <= MACROS'(1);
          end
        end
        // one idle cycle after bist_en rises
        RISE: begin
          state <= MARCH;
          bist_en <= 1'b1;
        end
        MARCH: begin
          write <= op_write;
          read <= !op_write;
          addr <= (element == 3'd3 || element == 3'd4) ? ~position : position;
          background <= element[0];
          if (element != 3'd0 && element != 3'd5 && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            position <= position + 8'd1;
            if (position == 8'd255)
              element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
          end
          if (last_op)
            state <= SETTLE;
        end
        // the last compare of the macro lands before select moves on
        SETTLE: begin
          if (settle_count != 2'd2) begin
            settle_count <= settle_count + 2'd1;
          end else begin
            settle_count <= '0;
            if (select[MACROS-1]) begin
              state <= FALL;
              bist_en <= 1'b0;
            end else begin
              state <= MARCH;
              select <= select << 1;
            end
          end
        end
        FALL: begin
          state <= IDLE;
          done <= 1'b1;
        end
      endcase
    end
  end

  // expected data, timed for the compare beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= 1'b0;
      expected_delay <= 1'b0;
      expect_valid <= 1'b0;
      expected <= 1'b0;
    end else begin
      read_delay <= read;
      expected_delay <= !background;
      expect_valid <= read_delay;
      expected <= expected_delay;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fail <= 1'b0;
    else if (state == IDLE && start)
      fail <= 1'b0;
    else if (mismatch != '0)
      fail <= 1'b1;
  end

  assign running = state != IDLE;

endmodule
