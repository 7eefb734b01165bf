// Working matrix: two banks of two 128x64 SRAMs
// One bank loads from the feed while the other serves the sequencer, and the return
// reads whichever bank has finished. Each user drives the macro pins from its own
// registers; the store only steers them by bank and holds every enable low in shift.
module qr_matrix_store (
  input  logic              clk,
  input  logic              scan_en,

  input  logic              load_wen,
  input  logic              load_bank,
  input  logic [6:0]        load_addr,
  input  logic [127:0]      load_wdata,

  input  logic              compute_bank,
  input  logic [1:0]        compute_wen,
  input  logic [1:0][6:0]   compute_waddr,
  input  logic [1:0][63:0]  compute_wdata,
  input  logic [1:0]        compute_ren,
  input  logic [1:0][6:0]   compute_raddr,
  output logic [1:0][63:0]  compute_rdata,

  input  logic              return_bank,
  input  logic              return_ren,
  input  logic [1:0][6:0]   return_raddr,
  output logic [1:0][63:0]  return_rdata
);

  logic [1:0][1:0]       wen;
  logic [1:0][1:0][6:0]  waddr;
  logic [1:0][1:0][63:0] wdata;
  logic [1:0][1:0]       ren;
  logic [1:0][1:0][6:0]  raddr;
  logic [1:0][1:0][63:0] rdata;

  // steering per bank and macro
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int m = 0; m < 2; m++) begin
        if (load_wen && load_bank == b[0]) begin
          wen[b][m] = ~scan_en;
          waddr[b][m] = load_addr;
          wdata[b][m] = load_wdata[64*m +: 64];
        end else begin
          wen[b][m] = compute_wen[m] && compute_bank == b[0] && !scan_en;
          waddr[b][m] = compute_waddr[m];
          wdata[b][m] = compute_wdata[m];
        end
        if (return_ren && return_bank == b[0]) begin
          ren[b][m] = ~scan_en;
          raddr[b][m] = return_raddr[m];
        end else begin
          ren[b][m] = compute_ren[m] && compute_bank == b[0] && !scan_en;
          raddr[b][m] = compute_raddr[m];
        end
      end
    end
  end

  // macros
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar m = 0; m < 2; m++) begin : g_macro
      sram_2p_128x64 u_sram (
        .clk   (clk),
        .wen   (wen[b][m]),
        .waddr (waddr[b][m]),
        .wdata (wdata[b][m]),
        .ren   (ren[b][m]),
        .raddr (raddr[b][m]),
        .rdata (rdata[b][m])
      );
    end
  end

  // read data by user
  assign compute_rdata = compute_bank ? rdata[1] : rdata[0];
  assign return_rdata = return_bank ? rdata[1] : rdata[0];

endmodule
