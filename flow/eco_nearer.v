  wire nearer = {1'b0, index_left} + {1'b0, index_right} < {previous, 1'b0};
