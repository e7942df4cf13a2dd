module lpm_bist_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       apb_start,
  input  logic       test_start_level,
  output logic       start,
  output logic       bist_request,
  input  logic       engine_idle,
  output logic       launch,
  input  logic [3:0] domain_done,
  input  logic [3:0] domain_fail,
  input  logic       store_done,
  input  logic       store_fail,
  output logic       running,
  output logic       done,
  output logic       fail,
  output logic [3:0] fail_domain,
  output logic       fail_store
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    LAUNCH,
    WAIT,
    FINISH
  } state_t;

  state_t state;
  logic   test_start_seen;
  logic   test_start_last;

  // rising edge of the test controller request
  lpm_sync u_test_start_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (test_start_level),
    .q    (test_start_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      test_start_last <= 1'b0;
    else
      test_start_last <= test_start_seen;
  end

  assign start = apb_start || (test_start_seen && !test_start_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            done <= 1'b0;
          end
        end
        DRAIN: begin
          if (engine_idle)
            state <= LAUNCH;
        end
        LAUNCH: begin
          state <= WAIT;
        end
        WAIT: begin
          if (&domain_done && store_done)
            state <= FINISH;
        end
        FINISH: begin
          state <= IDLE;
          done <= 1'b1;
        end
      endcase
    end
  end

  // fail is loaded a cycle ahead of done, so both reach the test clock in order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
      fail_domain <= '0;
      fail_store <= 1'b0;
    end else if (state == WAIT && &domain_done && store_done) begin
      fail <= |domain_fail || store_fail;
      fail_domain <= domain_fail;
      fail_store <= store_fail;
    end
  end

  assign running = state != IDLE;
  assign bist_request = running;
  assign launch = state == LAUNCH;

endmodule
