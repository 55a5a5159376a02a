// Constant banks and state port

module ge_constant_bank (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         st_valid,
  output logic         st_ready,
  input  logic [7:0]   st_addr,
  input  logic [127:0] st_data,
  input  logic         st_last,

  output logic         commit_waiting,
  input  logic         draw_claim,
  input  logic         between_draws,
  input  logic         input_empty,
  input  logic         bank_swap,

  input  logic         read_enable,
  input  logic [7:0]   read_row,
  input  logic [1:0]   read_element,
  output logic [31:0]  read_data
);

  logic         ready;
  logic         beat;
  logic         beat_last;
  logic [7:0]   beat_row;
  logic [127:0] beat_data;
  logic         last_beat;
  logic         waiting;
  logic         claimed;
  logic         immediate_swap;
  logic         swap;
  logic         swapped;
  logic         active;
  logic         enable_0;
  logic         enable_1;
  logic [7:0]   address_0;
  logic [7:0]   address_1;
  logic [127:0] row_0;
  logic [127:0] row_1;
  logic [7:0]   element_select;

  assign st_ready = ready & rst_n;

  // Register the state port
  always_ff @(posedge clk) begin
    beat_last <= st_last;
    beat_row  <= st_addr;
    beat_data <= st_data;
  end

  // Commit, claim and swap
  assign last_beat      = beat & beat_last;
  assign commit_waiting = waiting | last_beat;
  assign immediate_swap = commit_waiting & between_draws & input_empty & ~draw_claim;
  assign swap           = bank_swap | immediate_swap;

  // Drop st_ready in the cycle after the st_last beat, which only the port inputs can tell in time.
  // Hold it low until two cycles after the swap, when the last word reading the old bank has left R.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready   <= 1'b0;
      beat    <= 1'b0;
      waiting <= 1'b0;
      claimed <= 1'b0;
      swapped <= 1'b0;
      active  <= 1'b0;
    end else begin
      ready   <= ~(st_valid & st_last & ready) & ~commit_waiting & ~claimed & ~swapped;
      beat    <= st_valid & ready;
      waiting <= commit_waiting & ~draw_claim & ~immediate_swap;
      claimed <= (claimed | draw_claim) & ~bank_swap;
      swapped <= swap;
      active  <= active ^ swap;
    end
  end

  // Read the active bank, write the shadow bank
  assign enable_0  = active ? beat : read_enable;
  assign enable_1  = active ? read_enable : beat;
  assign address_0 = active ? beat_row : read_row;
  assign address_1 = active ? read_row : beat_row;

  ge_sram_256x128 u_bank_0 (
    .clk          (clk),
    .enable       (enable_0),
    .write_enable (active),
    .address      (address_0),
    .write_data   (beat_data),
    .read_data    (row_0)
  );

  ge_sram_256x128 u_bank_1 (
    .clk          (clk),
    .enable       (enable_1),
    .write_enable (~active),
    .address      (address_1),
    .write_data   (beat_data),
    .read_data    (row_1)
  );

  // Select bank and element in one level after the macros, with the bank as it was in D
  always_ff @(posedge clk) begin
    element_select <= 8'd1 << {active, read_element};
  end

  always_comb begin
    read_data = 32'd0;
    for (int element = 0; element < 4; element++) begin
      read_data = read_data | ({32{element_select[element]}} & row_0[32*element +: 32]);
      read_data = read_data | ({32{element_select[4 + element]}} & row_1[32*element +: 32]);
    end
  end

endmodule
