// C0 logic added by the layout ECO, synthesized alone; its inputs are the QN outputs of standing registers.
module mute_patch
  import bfw_pkg::*;
(
  input  logic [PORTS-1:0][CFG_VALUE_W-1:0] pa_limit_n,
  input  logic [2:0]                        kind_n,
  input  logic [2:0]                        row_n,
  input  logic [BEAT_W-1:0]                 beat_data,
  output logic [BEAT_W-1:0]                 feed_word
);

  logic [PORTS-1:0] mute;

  port_mute u_port_mute (
    .pa_limit (~pa_limit_n),
    .mute     (mute)
  );

  // BEAT_VECTOR among the stacker's beat kinds
  feed_mute #(
    .VECTOR_KIND (3'd3)
  ) u_feed_mute (
    .kind      (~kind_n),
    .row       ({1'b0, ~row_n}),
    .mute      (mute),
    .beat_data (beat_data),
    .feed_word (feed_word)
  );

endmodule
