// Display address of one radar for the word in the compositor input stage

module rvc_compositor_address (
  input  logic       clk,

  input  logic       take_sof,
  input  logic       take_new_row,
  input  logic       take_first,
  input  logic       take_next_cell,
  input  logic       take_visible,

  input  logic [7:0] col_offset,
  input  logic [4:0] row_offset,
  input  logic       expose_active,
  input  logic [7:0] expose_col_start,
  input  logic [8:0] expose_col_count,
  input  logic [4:0] expose_row_start,
  input  logic [5:0] expose_row_count,
  input  logic       expose_all,

  output logic       read,
  output logic [8:0] address,
  output logic [1:0] bank,
  output logic [1:0] cell_index,
  output logic [3:0] zero
);

  logic [7:0] column_counter;
  logic [4:0] row_counter;
  logic       first;
  logic       sof;
  logic [7:0] memory_column;
  logic [4:0] memory_row;
  logic       row_exposed;
  logic [4:0] row_distance;

  // Counters, clocked only when a word is taken
  always_ff @(posedge clk) begin
    first <= take_first;
    sof <= take_sof;
    column_counter <= take_next_cell ? memory_column + 8'd1 : memory_column;
    row_counter <= take_new_row ? memory_row + 5'd1 : memory_row;

    // A chart_sof word starts a new row and may change the exposed cells,
    // so the word on display is read again there, also in mid-word.
    read <= take_visible && (take_first || take_sof || (take_next_cell && memory_column[1:0] == 2'd3));
  end

  // Offsets in effect. While the input stage holds the chart_sof word the
  // row comes straight from the row offset, and while it holds a line's
  // first window pixel the column comes straight from the column offset.
  // The scroll unit changes the offsets at the edge that takes the
  // chart_sof word, so the address formed after that edge, which the banks
  // latch at the next one, already uses the new offsets.
  assign memory_column = first ? col_offset : column_counter;
  assign memory_row = sof ? row_offset : row_counter;

  assign address = {memory_row, memory_column[7:4]};
  assign bank = memory_column[3:2];
  assign cell_index = memory_column[1:0];

  // Cells shown as level zero while the exposed cells are being cleared
  assign row_distance = memory_row - expose_row_start;
  assign row_exposed = {1'b0, row_distance} < expose_row_count;

  for (genvar i = 0; i < 4; i++) begin : g_cell
    logic [7:0] cell_column;
    logic [7:0] column_distance;

    assign cell_column = {memory_column[7:2], 2'(i)};
    assign column_distance = cell_column - expose_col_start;
    assign zero[i] = expose_active && (expose_all || row_exposed || {1'b0, column_distance} < expose_col_count);
  end

endmodule
