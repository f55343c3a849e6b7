// ---------------------------------------------------------------------------
// epd_lane_position.sv  Row and column of a lane storage entry
// ---------------------------------------------------------------------------

module epd_lane_position (
  input  logic [5:0] index,
  output logic [2:0] row,
  output logic [2:0] column
);

  // Entries 0 to 27 are the strict lower triangle, row r column c at
  // r (r - 1) / 2 + c. Entries 28 to 35 are the vector of row index - 28.
  always_comb begin
    case (index)
      6'd0:    {row, column} = {3'd1, 3'd0};
      6'd1:    {row, column} = {3'd2, 3'd0};
      6'd2:    {row, column} = {3'd2, 3'd1};
      6'd3:    {row, column} = {3'd3, 3'd0};
      6'd4:    {row, column} = {3'd3, 3'd1};
      6'd5:    {row, column} = {3'd3, 3'd2};
      6'd6:    {row, column} = {3'd4, 3'd0};
      6'd7:    {row, column} = {3'd4, 3'd1};
      6'd8:    {row, column} = {3'd4, 3'd2};
      6'd9:    {row, column} = {3'd4, 3'd3};
      6'd10:   {row, column} = {3'd5, 3'd0};
      6'd11:   {row, column} = {3'd5, 3'd1};
      6'd12:   {row, column} = {3'd5, 3'd2};
      6'd13:   {row, column} = {3'd5, 3'd3};
      6'd14:   {row, column} = {3'd5, 3'd4};
      6'd15:   {row, column} = {3'd6, 3'd0};
      6'd16:   {row, column} = {3'd6, 3'd1};
      6'd17:   {row, column} = {3'd6, 3'd2};
      6'd18:   {row, column} = {3'd6, 3'd3};
      6'd19:   {row, column} = {3'd6, 3'd4};
      6'd20:   {row, column} = {3'd6, 3'd5};
      6'd21:   {row, column} = {3'd7, 3'd0};
      6'd22:   {row, column} = {3'd7, 3'd1};
      6'd23:   {row, column} = {3'd7, 3'd2};
      6'd24:   {row, column} = {3'd7, 3'd3};
      6'd25:   {row, column} = {3'd7, 3'd4};
      6'd26:   {row, column} = {3'd7, 3'd5};
      6'd27:   {row, column} = {3'd7, 3'd6};
      default: {row, column} = {index[2:0] + 3'd4, index[2:0] + 3'd4};
    endcase
  end

endmodule
