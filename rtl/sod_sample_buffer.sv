// Equalized samples for the backward recursions, one write and two registered reads per cycle
//
// y is written at the write pointer, and the two backward units read at the
// mirrored positions, unit 0 at the inverted pointer and unit 1 at the
// inverted pointer with its top bit flipped. The pointer arrives predecoded
// from registers, so the write select and the read multiplexers start from
// one-hot lines instead of a binary decode.
module sod_sample_buffer
  import sod_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    write_enable,
  input  logic [7:0]              pointer_low,
  input  logic [7:0]              pointer_middle,
  input  logic                    pointer_high,
  input  logic [Y_WIDTH-1:0]      write_data,
  output logic [1:0][Y_WIDTH-1:0] read_data
);

  // Entries, 64 in each half and eight in each group
  // The entries need no reset, because no LLR depends on an entry written before reset.
  logic [1:0][7:0][7:0][Y_WIDTH-1:0] entry;

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar group = 0; group < 8; group++) begin : g_group
      for (genvar column = 0; column < 8; column++) begin : g_column
        logic               selected;
        logic [Y_WIDTH-1:0] value;

        assign selected = write_enable
                        & (pointer_high == 1'(half))
                        & pointer_middle[group]
                        & pointer_low[column];

        always_ff @(posedge clk) begin
          if (selected) begin
            value <= write_data;
          end
        end

        assign entry[half][group][column] = value;
      end
    end
  end

  // Mirrored read position
  // Inverting a binary field reverses its one-hot code.
  logic [7:0] read_column;
  logic [7:0] read_group;

  for (genvar index = 0; index < 8; index++) begin : g_mirror
    assign read_column[index] = pointer_low[7-index];
    assign read_group[index]  = pointer_middle[7-index];
  end

  // Read multiplexers, column then group
  function automatic logic [Y_WIDTH-1:0] select_one_hot(
    input logic [7:0]              select,
    input logic [7:0][Y_WIDTH-1:0] data
  );
    logic [Y_WIDTH-1:0] selected;
    selected = '0;
    for (int index = 0; index < 8; index++) begin
      selected = selected | ({Y_WIDTH{select[index]}} & data[index]);
    end
    return selected;
  endfunction

  logic [1:0][7:0][Y_WIDTH-1:0] group_data;
  logic [1:0][Y_WIDTH-1:0]      half_data;

  for (genvar half = 0; half < 2; half++) begin : g_read_half
    for (genvar group = 0; group < 8; group++) begin : g_read_group
      assign group_data[half][group] = select_one_hot(read_column, entry[half][group]);
    end

    assign half_data[half] = select_one_hot(read_group, group_data[half]);
  end

  // Read registers, unit 0 in the other half than the write pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data[0] <= half_data[!pointer_high];
      read_data[1] <= half_data[pointer_high];
    end
  end

endmodule
