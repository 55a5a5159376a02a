// Operand select and bypass

module ge_operand_select #(
  parameter logic [31:0] SPECIAL = 32'h0000_0000
) (
  input  logic [5:0]  select,
  input  logic [31:0] w_result,
  input  logic [31:0] w2_result,
  input  logic [31:0] register_value,
  input  logic [31:0] input_element,
  input  logic [31:0] constant_element,
  output logic [31:0] operand
);

  // Select is one-hot and decided in D, so only an AND-OR remains here
  assign operand = ({32{select[0]}} & w_result)
                 | ({32{select[1]}} & w2_result)
                 | ({32{select[2]}} & register_value)
                 | ({32{select[3]}} & input_element)
                 | ({32{select[4]}} & constant_element)
                 | ({32{select[5]}} & SPECIAL);

endmodule
