// Output record assembly, pack and clip

module ge_clip_pack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         w_valid,
  input  logic         w_slot,
  input  logic [5:0]   w_place,
  input  logic         w_output_set,
  input  logic [31:0]  w_result,
  input  logic         w_out_enable,
  input  logic [2:0]   w_out_word,
  input  logic         w_out_pack,
  input  logic         w_emit_enable,
  input  logic [2:0]   w_emit_word,
  input  logic [31:0]  w_emit_data,
  input  logic         w_retire,
  output logic         record_write,
  output logic         record_set,
  output logic [5:0]   record_address,
  output logic [255:0] record_data
);

  import ge_pkg::*;

  logic         record_clk;
  logic         retire_clk;
  logic [7:0]   packed_byte;
  logic [5:0]   clip_codes;
  logic [255:0] merged_record;

  ge_clock_gate u_record_clock_gate (
    .clk         (clk),
    .enable      (w_valid),
    .test_enable (scan_mode),
    .gated_clk   (record_clk)
  );

  ge_clock_gate u_retire_clock_gate (
    .clk         (clk),
    .enable      (w_valid & w_retire),
    .test_enable (scan_mode),
    .gated_clk   (retire_clk)
  );

  ge_unorm8 u_unorm8 (
    .value (w_result),
    .code  (packed_byte)
  );

  // Record words of both slots. The color word is kept per byte for the pack
  // writes. A written bit per part makes unwritten parts read as zero, so a
  // retire or reset clears the record without touching the data.
  for (genvar k = 0; k < 8; k++) begin : gen_word
    if (k == REC_CLIP) begin : gen_clip
      assign merged_record[32*k +: 32] = {26'd0, clip_codes};
    end else begin : gen_data
      localparam int PARTS = (k == REC_COLOR) ? 4 : 1;
      localparam int WIDTH = 32 / PARTS;

      for (genvar p = 0; p < PARTS; p++) begin : gen_part
        logic             emit_hit;
        logic             out_hit;
        logic             pack_hit;
        logic             part_write;
        logic [WIDTH-1:0] write_value;
        logic [WIDTH-1:0] current_value;
        logic [WIDTH-1:0] stored_value [2];
        logic [1:0]       written;

        // Apply the emit, then the out or pack write
        assign emit_hit = w_emit_enable & (w_emit_word == 3'(k));
        assign out_hit  = w_out_enable & ~w_out_pack & (w_out_word == 3'(k));
        if (k == REC_COLOR) begin : gen_pack
          assign pack_hit    = w_out_enable & w_out_pack & (w_out_word[1:0] == 2'(p));
          assign write_value = pack_hit ? packed_byte : out_hit ? w_result[8*p +: 8] : w_emit_data[8*p +: 8];
        end else begin : gen_word_write
          assign pack_hit    = 1'b0;
          assign write_value = out_hit ? w_result : w_emit_data;
        end

        assign part_write    = emit_hit | out_hit | pack_hit;
        assign current_value = written[w_slot] ? stored_value[w_slot] : '0;
        assign merged_record[32*k + WIDTH*p +: WIDTH] = part_write ? write_value : current_value;

        always_ff @(posedge record_clk) begin
          if (part_write) begin
            stored_value[w_slot] <= write_value;
          end
        end

        // Clear the slot's part at retire
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            written <= 2'b00;
          end else if (w_valid) begin
            written[w_slot] <= ~w_retire & (written[w_slot] | part_write);
          end
        end
      end
    end
  end

  ge_clip_test u_clip_test (
    .x          (merged_record[31:0]),
    .y          (merged_record[63:32]),
    .z          (merged_record[95:64]),
    .w          (merged_record[127:96]),
    .clip_codes (clip_codes)
  );

  // Send the record to the output buffer in W2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write <= 1'b0;
    end else begin
      record_write <= w_valid & w_retire;
    end
  end

  always_ff @(posedge retire_clk) begin
    record_set     <= w_output_set;
    record_address <= w_place;
    record_data    <= merged_record;
  end

endmodule
