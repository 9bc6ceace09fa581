package sfh_pkg;

  // stamps
  localparam int STAMP_W = 12;

  // flit kinds
  localparam logic KIND_COPY = 1'b0;
  localparam logic KIND_WATERMARK = 1'b1;

  // a is newer than b when (a - b) mod 4096 lies in 1 to 2047
  function automatic logic stamp_newer(input logic [STAMP_W-1:0] a, input logic [STAMP_W-1:0] b);
    logic [STAMP_W-1:0] difference;
    difference = a - b;
    return (difference != '0) && !difference[STAMP_W-1];
  endfunction

endpackage
