// Fronthaul side of both input FIFOs: the ready flops, the write strobes, the
// vector count that stamps every accepted group word, and the group count that
// orders every accepted CSI beat after the group words before it.
module fronthaul_input
  import bfw_pkg::*;
(
  input  logic                 fh_clk,
  input  logic                 port_clear_n,
  input  logic                 write_hold,
  input  logic                 write_clear,

  input  logic                 csi_valid,
  input  logic [BEAT_W-1:0]    csi_data,
  input  logic [TAG_W-1:0]     csi_tag,
  output logic                 csi_ready,

  input  logic                 grp_valid,
  input  logic [GRP_W-1:0]     grp_data,
  output logic                 grp_ready,

  input  logic                 csi_space,
  output logic                 csi_write,
  output logic [STAMP_W+TAG_W+BEAT_W-1:0] csi_entry,

  input  logic                 grp_space,
  output logic                 grp_write,
  output logic [STAMP_W+GRP_W-1:0] grp_entry
);

  logic                 vector_end;
  logic [STAMP_W-1:0]   vector_count;
  logic [STAMP_W-1:0]   stamp;
  logic [STAMP_W-1:0]   group_count;

  // Ready flops, cleared at once by either reset pin
  always_ff @(posedge fh_clk or negedge port_clear_n) begin
    if (!port_clear_n) begin
      csi_ready <= 1'b0;
      grp_ready <= 1'b0;
    end else begin
      csi_ready <= ~write_hold & csi_space;
      grp_ready <= ~write_hold & grp_space;
    end
  end

  // Write strobes
  assign csi_write = csi_valid & csi_ready;
  assign grp_write = grp_valid & grp_ready;
  assign csi_entry = {group_count, csi_tag, csi_data};

  // Vector count and stamp. A word-7 beat accepted in the same cycle as a
  // group word is already counted in that word's stamp.
  assign vector_end = csi_write & (csi_tag[WORD_W-1:0] == {WORD_W{1'b1}});
  assign stamp = vector_count + {{(STAMP_W-1){1'b0}}, vector_end};

  always_ff @(posedge fh_clk) begin
    if (write_clear) begin
      vector_count <= '0;
    end else begin
      vector_count <= stamp;
    end
  end

  assign grp_entry = {stamp, grp_data};

  // Group count. A CSI beat's order counts the group words of earlier cycles only.
  always_ff @(posedge fh_clk) begin
    if (write_clear) begin
      group_count <= '0;
    end else begin
      group_count <= group_count + {{(STAMP_W-1){1'b0}}, grp_write};
    end
  end

endmodule
