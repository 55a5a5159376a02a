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
  input  logic [LANES-1:0]    w_write_next,
  input  logic [5:0]          w_destination,
  input  logic [LANES*32-1:0] w_data,

  // Special-function unit write
  input  logic                sfu_write_valid,
  input  logic [LANES-1:0]    sfu_write_lane,
  input  logic [LANES-1:0]    sfu_write_lane_next,
  input  logic [5:0]          sfu_write_destination,
  input  logic [31:0]         sfu_write_data,

  output logic                write_conflict
);

  // Two lanes per 64-bit macro
  localparam int MACROS = (LANES + 1) / 2;
  localparam int WIDTH  = 64 * MACROS;

  logic             w_any;
  logic [5:0]       write_address;
  logic [WIDTH-1:0] write_data;
  logic [LANES-1:0] lanes_next;
  logic             copy_enable [3];
  logic [WIDTH-1:0] copy_mask [3];
  logic [WIDTH-1:0] copy_data [3];
  logic [5:0]       copy_address [3];

  // Share the write port, W first
  assign w_any = |w_write;
  assign write_address = w_any ? w_destination : sfu_write_destination;
  assign write_data = WIDTH'(w_any ? w_data : {LANES{sfu_write_data}});

  // Decide the written lanes a cycle early and keep one register set per copy. Each lane bit
  // drives 32 mask pins of every copy, and one shared driver for all three copies misses timing.
  assign lanes_next = (|w_write_next) ? w_write_next : sfu_write_lane_next;

  for (genvar c = 0; c < 3; c++) begin : gen_lanes
    logic [LANES-1:0] lanes;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lanes <= '0;
      end else begin
        lanes <= lanes_next;
      end
    end

    assign copy_enable[c] = |lanes;

    for (genvar l = 0; l < 2 * MACROS; l++) begin : gen_mask
      if (l < LANES) begin : gen_used
        assign copy_mask[c][32*l +: 32] = {32{lanes[l]}};
      end else begin : gen_unused
        assign copy_mask[c][32*l +: 32] = '0;
      end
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
        .write_enable  (copy_enable[c]),
        .write_address (write_address),
        .write_data    (write_data[64*m +: 64]),
        .write_mask    (copy_mask[c][64*m +: 64])
      );
    end
  end

  assign read_data_a = copy_data[0][LANES*32-1:0];
  assign read_data_b = copy_data[1][LANES*32-1:0];
  assign read_data_c = copy_data[2][LANES*32-1:0];

endmodule
