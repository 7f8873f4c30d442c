module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [5:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [5:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory [64];

  // port selection between functional and BIST pins
  logic        clock;
  logic        enable;
  logic        write;
  logic        read;
  logic [5:0]  address;
  logic [63:0] data;
  logic [63:0] mask;

  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // Setup time of the functional pins: the largest setup entry of A_MEN (fall, 0.974 ns) in the kit's
  // RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib, taken for every pin checked. The simulation has no
  // delays, so a change in the time step of the edge comes after it, and only an asynchronous source can
  // move a pin inside the window.
  localparam realtime SETUP_NS = 0.974;

  // last and previous change time of each pin, one entry for each time step
  realtime enable_last = -1.0;
  realtime enable_previous = -1.0;
  realtime write_last = -1.0;
  realtime write_previous = -1.0;
  realtime read_last = -1.0;
  realtime read_previous = -1.0;
  realtime address_last = -1.0;
  realtime address_previous = -1.0;
  realtime data_last = -1.0;
  realtime data_previous = -1.0;
  realtime mask_last = -1.0;
  realtime mask_previous = -1.0;
  logic [5:0] address_seen = '0;
  logic [5:0] address_before = '0;
  bit reported;

  function automatic bit in_window(realtime last, realtime previous, realtime edge_time);
    if (last < edge_time) begin
      return last > edge_time - SETUP_NS;
    end
    return previous > edge_time - SETUP_NS && previous < edge_time;
  endfunction

  always @(A_MEN) begin
    if ($realtime != enable_last) begin
      enable_previous = enable_last;
      enable_last = $realtime;
    end
  end

  always @(A_WEN) begin
    if ($realtime != write_last) begin
      write_previous = write_last;
      write_last = $realtime;
    end
  end

  always @(A_REN) begin
    if ($realtime != read_last) begin
      read_previous = read_last;
      read_last = $realtime;
    end
  end

  always @(A_ADDR) begin
    if ($realtime != address_last) begin
      address_previous = address_last;
      address_last = $realtime;
    end
    address_before = address_seen;
    address_seen = A_ADDR;
  end

  always @(A_DIN) begin
    if ($realtime != data_last) begin
      data_previous = data_last;
      data_last = $realtime;
    end
  end

  always @(A_BM) begin
    if ($realtime != mask_last) begin
      mask_previous = mask_last;
      mask_last = $realtime;
    end
  end

  always @(A_MEN or A_WEN or A_BIST_EN) begin
    reported = tumen_macro_pkg::set_write_enabled(!A_BIST_EN && A_MEN && A_WEN);
  end

  // A pin that moves inside the window leaves the addressed words unknown, so they are scrambled.
  always @(posedge A_CLK) begin : setup_check
    string moved;
    realtime edge_time;
    edge_time = $realtime;
    moved = "";
    if (!A_BIST_EN) begin
      if (in_window(enable_last, enable_previous, edge_time)) begin
        moved = {moved, " A_MEN"};
      end
      if (A_MEN) begin
        reported = tumen_macro_pkg::count_enabled_edge();
      end
      if (A_MEN || moved != "") begin
        if (in_window(write_last, write_previous, edge_time)) begin
          moved = {moved, " A_WEN"};
        end
        if (in_window(read_last, read_previous, edge_time)) begin
          moved = {moved, " A_REN"};
        end
        if (in_window(address_last, address_previous, edge_time)) begin
          moved = {moved, " A_ADDR"};
        end
        if (A_WEN || in_window(write_last, write_previous, edge_time)) begin
          if (in_window(data_last, data_previous, edge_time)) begin
            moved = {moved, " A_DIN"};
          end
          if (in_window(mask_last, mask_previous, edge_time)) begin
            moved = {moved, " A_BM"};
          end
        end
      end
    end
    if (moved != "") begin
      reported = tumen_macro_pkg::report_violation($sformatf(
          "%m: setup of %0.3f ns violated at the A_CLK edge of %0.3f ns by%s (A_MEN %b, A_WEN %b, A_ADDR %0d)",
          SETUP_NS, edge_time, moved, A_MEN, A_WEN, A_ADDR));
      memory[A_ADDR] <= {$urandom, $urandom};
      memory[address_before] <= {$urandom, $urandom};
    end
  end

  always @(posedge clock) begin
    logic [63:0] merged;
    if (enable && (write || read) && !A_DLY) begin
      $error("%m: A_DLY must be tied high");
    end
    if (enable && write) begin
      merged = (memory[address] & ~mask) | (data & mask);
      memory[address] <= merged;
      if (read) begin
        A_DOUT <= merged;
      end
    end else if (enable && read) begin
      A_DOUT <= memory[address];
    end
  end

endmodule
