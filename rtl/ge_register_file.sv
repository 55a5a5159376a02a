// Register file, one copy per multiply-add source

module ge_register_file #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,

  // Reads, address in D and data in R
  input  logic [2:0]          read_enable,
  input  logic [5:0]          read_address_a,
  input  logic [5:0]          read_address_b,
  input  logic [5:0]          read_address_c,
  output logic [LANES*32-1:0] read_data_a,
  output logic [LANES*32-1:0] read_data_b,
  output logic [LANES*32-1:0] read_data_c,

  // Multiply-add write from W
  input  logic [LANES-1:0]    w_write,
  input  logic [5:0]          w_destination,
  input  logic [LANES*32-1:0] w_data,

  // Special-function unit write
  input  logic                sfu_write_valid,
  input  logic [LANES-1:0]    sfu_write_lane,
  input  logic [5:0]          sfu_write_destination,
  input  logic [31:0]         sfu_write_data,

  output logic                write_conflict
);

  // Two lanes per 64-bit macro
  localparam int MACROS = (LANES + 1) / 2;
  localparam int WIDTH  = 64 * MACROS;

  logic             w_any;
  logic             write_enable;
  logic [5:0]       write_address;
  logic [WIDTH-1:0] write_data;
  logic [WIDTH-1:0] write_mask;
  logic [LANES-1:0] write_lanes;
  logic [WIDTH-1:0] copy_data [3];
  logic [5:0]       copy_address [3];

  // Share the write port, W first
  assign w_any = |w_write;
  assign write_enable = w_any || sfu_write_valid;
  assign write_address = w_any ? w_destination : sfu_write_destination;
  assign write_lanes = w_any ? w_write : sfu_write_lane;
  assign write_data = WIDTH'(w_any ? w_data : {LANES{sfu_write_data}});

  for (genvar l = 0; l < 2 * MACROS; l++) begin : gen_mask
    if (l < LANES) begin : gen_used
      assign write_mask[32*l +: 32] = {32{write_lanes[l]}};
    end else begin : gen_unused
      assign write_mask[32*l +: 32] = '0;
    end
  end

  // Flag an SFU result dropped for a W write on the same edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_conflict <= 1'b0;
    end else begin
      write_conflict <= w_any && sfu_write_valid;
    end
  end

  // Three copies written together
  assign copy_address[0] = read_address_a;
  assign copy_address[1] = read_address_b;
  assign copy_address[2] = read_address_c;

  for (genvar c = 0; c < 3; c++) begin : gen_copy
    for (genvar m = 0; m < MACROS; m++) begin : gen_macro
      ge_regfile_64x64 u_regfile (
        .clk           (clk),
        .read_enable   (read_enable[c]),
        .read_address  (copy_address[c]),
        .read_data     (copy_data[c][64*m +: 64]),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data[64*m +: 64]),
        .write_mask    (write_mask[64*m +: 64])
      );
    end
  end

  assign read_data_a = copy_data[0][LANES*32-1:0];
  assign read_data_b = copy_data[1][LANES*32-1:0];
  assign read_data_c = copy_data[2][LANES*32-1:0];

endmodule
