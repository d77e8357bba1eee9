// Band size
localparam integer DIAGONALS = 5;
