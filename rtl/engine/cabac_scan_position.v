// Position of entry index in a square up-right diagonal, horizontal or vertical scan.
// size selects the grid (0: 1x1, 1: 2x2, 2: 4x4, 3: 8x8) and scan_idx the order.
module cabac_scan_position (
  input  wire [1:0] size,
  input  wire [1:0] scan_idx,
  input  wire [5:0] index,
  output reg  [2:0] x,
  output reg  [2:0] y
);

  // Index of (column, row) in the diagonal scan of an n x n grid. Diagonal d = column +
  // row starts at its lowest row, so the entry comes after the earlier diagonals and the
  // columns skipped on its own one.
  function integer diagonal_index;
    input integer n;
    input integer column;
    input integer row;
    integer sum;
    integer earlier;
    integer first;
    begin
      sum = column + row;
      if (sum < n) begin
        earlier = sum * (sum + 1) / 2;
        first = 0;
      end else begin
        earlier = n * n - (2 * n - 1 - sum) * (2 * n - sum) / 2;
        first = sum - n + 1;
      end
      diagonal_index = earlier + column - first;
    end
  endfunction

  integer grid;
  integer column;
  integer row;

  reg  [5:0] diagonal;

  // diagonal, unrolled over the three grids so every index is a constant
  always @* begin
    diagonal = 6'd0;
    for (grid = 1; grid < 4; grid = grid + 1) begin
      for (row = 0; row < (1 << grid); row = row + 1) begin
        for (column = 0; column < (1 << grid); column = column + 1) begin
          if ((size == grid) && (index == diagonal_index(1 << grid, column, row))) begin
            diagonal = {column[2:0], row[2:0]};
          end
        end
      end
    end
  end

  // raster
  reg  [2:0] raster_column;
  reg  [2:0] raster_row;

  always @* begin
    case (size)
      2'd1: begin
        raster_column = {2'd0, index[0]};
        raster_row = {2'd0, index[1]};
      end
      2'd2: begin
        raster_column = {1'b0, index[1:0]};
        raster_row = {1'b0, index[3:2]};
      end
      2'd3: begin
        raster_column = index[2:0];
        raster_row = index[5:3];
      end
      default: begin
        raster_column = 3'd0;
        raster_row = 3'd0;
      end
    endcase
  end

  always @* begin
    if (scan_idx == 2'd1) begin
      x = raster_column;
      y = raster_row;
    end else if (scan_idx == 2'd2) begin
      x = raster_row;
      y = raster_column;
    end else begin
      x = diagonal[5:3];
      y = diagonal[2:0];
    end
  end

endmodule
