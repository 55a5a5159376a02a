// Program counter and iteration control

module ge_program_counter #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 run,
  input  logic [9:0]           loop_start,
  input  logic [9:0]           loop_end,
  input  logic                 access_load,
  input  logic [9:0]           access_address,
  input  logic                 batch_ready,
  input  logic [LANES*7-1:0]   batch_count,
  input  logic                 batch_swap,
  input  logic [1:0]           set_free,
  input  logic                 work_in_flight,
  output logic                 batch_take,
  output logic                 batch_set,
  output logic [9:0]           pc,
  output logic                 issue_valid,
  output logic                 issue_real,
  output logic [4:0]           issue_pair,
  output logic [2*LANES-1:0]   issue_present,
  output logic                 issue_set,
  output logic                 issue_swap,
  output logic                 issue_release
);

  logic                 issuing;
  logic                 iteration_real;
  logic                 last_pair;
  logic                 pending;
  logic                 take_set;
  logic                 current_set;
  logic                 first_swap;
  logic [4:0]           pair;
  logic [2*LANES-1:0]   present;
  logic [LANES*7-1:0]   count;
  logic                 at_end;
  logic                 boundary;
  logic                 continue_batch;
  logic                 start_batch;
  logic                 flush;
  logic [4:0]           next_pair;
  logic [2*LANES-1:0]   next_present;
  logic [2*LANES-1:0]   first_present;
  logic                 next_last;
  logic                 first_last;

  // Iteration boundary
  assign at_end = pc == loop_end;
  assign boundary = !issuing || at_end;

  // Next iteration. A flush iteration is issued while real words or SFU results are still in
  // flight, so that no wait ever falls between words of the static schedule.
  assign continue_batch = run && pending;
  assign start_batch = run && !pending && batch_ready && set_free[take_set];
  assign flush = work_in_flight || (issuing && iteration_real);

  // Vertices present in the next pair of this batch and in the first pair of a new one. Lane 0
  // holds the most vertices, so its count marks the last pair.
  assign next_pair = pair + 5'd1;
  assign next_last = {next_pair, 1'b0} + 7'd2 >= count[6:0];
  assign first_last = batch_count[6:0] <= 7'd2;

  for (genvar l = 0; l < LANES; l++) begin : gen_present
    assign next_present[l] = {1'b0, next_pair, 1'b0} < count[7*l +: 7];
    assign next_present[LANES + l] = {1'b0, next_pair, 1'b1} < count[7*l +: 7];
    assign first_present[l] = batch_count[7*l +: 7] != 7'd0;
    assign first_present[LANES + l] = batch_count[7*l +: 7] > 7'd1;
  end

  // Issue control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      iteration_real <= 1'b0;
      last_pair <= 1'b0;
      pending <= 1'b0;
      take_set <= 1'b0;
      first_swap <= 1'b0;
    end else begin
      first_swap <= 1'b0;
      if (boundary) begin
        issuing <= continue_batch || start_batch || flush;
        iteration_real <= continue_batch || start_batch;
        if (start_batch) begin
          last_pair <= first_last;
          pending <= !first_last;
          take_set <= !take_set;
          first_swap <= batch_swap;
        end else if (continue_batch) begin
          last_pair <= next_last;
          pending <= !next_last;
        end
      end
    end
  end

  // Program counter and iteration tags
  always_ff @(posedge clk) begin
    if (boundary) begin
      if (continue_batch || start_batch || flush) begin
        pc <= loop_start;
      end else if (access_load) begin
        pc <= access_address;
      end
      if (start_batch) begin
        pair <= 5'd0;
        present <= first_present;
        count <= batch_count;
        current_set <= take_set;
      end else if (continue_batch) begin
        pair <= next_pair;
        present <= next_present;
      end
    end else begin
      pc <= pc + 10'd1;
    end
  end

  // Batch hand-off
  assign batch_take = boundary && start_batch;
  assign batch_set = take_set;

  // Word at the program counter
  assign issue_valid = issuing;
  assign issue_real = issuing && iteration_real;
  assign issue_pair = pair;
  assign issue_present = present;
  assign issue_set = current_set;
  assign issue_swap = first_swap;
  assign issue_release = issuing && iteration_real && last_pair && at_end;

endmodule
