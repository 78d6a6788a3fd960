// Hands each engine its row or column of the eight merged tiles.
module transpose (
  input  logic [7:0][63:0] tile,            // merged tile of each bank
  input  logic dir,                         // 0 row chunk, 1 column chunk
  input  logic [2:0] rotate,                // band mod 8
  output logic [7:0][63:0] word             // engine words, bit 8k+m of tile k
);

  // ROTATE
  // tile k of the chunk sits in bank (band + k) mod 8
  logic [7:0][63:0] ordered;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      ordered[k] = tile[3'(k) + rotate];
    end
  end

  // SELECT ROW OR COLUMN
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      for (int k = 0; k < 8; k++) begin
        for (int m = 0; m < 8; m++) begin
          if (dir) begin
            word[e][8 * k + m] = ordered[k][8 * m + e];
          end else begin
            word[e][8 * k + m] = ordered[k][8 * e + m];
          end
        end
      end
    end
  end

endmodule
