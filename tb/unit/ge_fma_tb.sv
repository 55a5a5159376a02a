// Multiply-add unit testbench

module ge_fma_tb;

  localparam int Capacity   = 8192;
  localparam int Latency    = 5;
  localparam int ReportStep = 1000;
  localparam int ShowLimit  = 20;

  logic        clk = 1'b0;
  logic [31:0] operand_a = 32'd0;
  logic [31:0] operand_b = 32'd0;
  logic [31:0] operand_c = 32'd0;
  logic        negate = 1'b0;
  logic [31:0] result;

  // Word 0 holds the vector count, and vector n is word n + 1
  logic [131:0] words [Capacity];
  string        path;
  int           count = 0;
  int           loaded = 0;
  int           edges = 0;
  int           passed = 0;
  int           failed = 0;

  ge_fma dut (
    .clk       (clk),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .operand_c (operand_c),
    .negate    (negate),
    .result    (result)
  );

  always #0.625 clk = ~clk;

  // Load the vectors, marking unused words with an invalid negate field
  initial begin
    int found;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/fma_vectors.hex";
    end
    for (int index = 0; index < Capacity; index++) begin
      words[index] = {4'hf, 128'd0};
    end
    $readmemh(path, words);
    found = 0;
    while (found + 1 < Capacity && words[found+1][131:128] != 4'hf) begin
      found++;
    end
    $display("ge_fma_tb: %0d vectors from %s", found, path);
    if (words[0][131:128] != 4'hc) begin
      $fatal(1, "ge_fma_tb: the file does not begin with a count word");
    end
    if (found == 0 || found != int'(words[0][31:0])) begin
      $fatal(1, "ge_fma_tb: read %0d vectors, the count word says %0d", found, words[0][31:0]);
    end
    count = found;
  end

  // Issue one vector a cycle into the operand registers
  always @(posedge clk) begin
    edges <= edges + 1;
    if (loaded < count) begin
      negate    <= words[loaded+1][128];
      operand_a <= words[loaded+1][127:96];
      operand_b <= words[loaded+1][95:64];
      operand_c <= words[loaded+1][63:32];
      loaded    <= loaded + 1;
    end
  end

  // Check the result register, which holds vector n after edge n + 5
  always @(negedge clk) begin
    int index;
    logic [131:0] word;
    index = edges - 1 - Latency;
    if (count > 0 && index >= 0 && index < count) begin
      word = words[index+1];
      if (result === word[31:0]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= ShowLimit) begin
          $display("MISMATCH vector %0d: negate %0d a %08h b %08h c %08h: got %08h, expected %08h",
                   index, word[128], word[127:96], word[95:64], word[63:32], result, word[31:0]);
        end
      end
      if ((index + 1) % ReportStep == 0) begin
        $display("ge_fma_tb: %0d of %0d checked, %0d failed", index + 1, count, failed);
      end
      if (index == count - 1) begin
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
          $fatal(1, "ge_fma_tb: mismatches");
        end
        $finish;
      end
    end
  end

  // Stop a run that never reaches the last vector
  initial begin
    #((Capacity + 100) * 1.25);
    $fatal(1, "ge_fma_tb: timeout after %0d checks", passed + failed);
  end

endmodule
