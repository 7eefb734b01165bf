# Top level: settings of every revision; each revision's own file names its design description

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[allow]]
what = "unread_input"
names = ["grp_data[32]", "grp_data[33]", "grp_data[34]", "grp_data[35]", "grp_data[36]", "grp_data[37]", "grp_data[38]", "grp_data[39]", "grp_data[40]", "grp_data[41]", "grp_data[42]", "grp_data[43]", "grp_data[44]", "grp_data[45]", "grp_data[46]", "grp_data[47]"]
reason = "bits 47 to 32 of a group word hold no field of any word type and are ignored (Interface specification, Group and configuration words)"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_csi_fifo.read_gray", "u_csi_fifo.write_gray", "u_grp_fifo.read_gray", "u_grp_fifo.write_gray", "u_fifo_clear.core_ack", "u_fifo_clear.core_request", "u_fifo_clear.fh_ack", "u_fifo_clear.fh_request"]
reason = "Gray-coded FIFO pointers and the FIFO clear's request and acknowledge, each through a two-stage synchronizer cell"

[[crossing]]
scheme = "qualified"
from = ["u_csi_fifo.g_entry[*].value", "u_grp_fifo.g_entry[*].value"]
to = ["u_csi_head.head_data", "u_grp_head.head_data"]
reason = "FIFO words, read by the other clock only after its synchronized copy of the write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fh_rst_n"]
to = ["u_core_reset_sync.u_sync.stage", "u_fh_reset_sync.u_sync.stage"]
modes = ["func"]
reason = "each reset pin clears its own two-stage synchronizer at once and is released through it"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fh_rst_n"]
to = ["u_fronthaul_input.csi_ready", "u_fronthaul_input.grp_ready", "u_output_merge.u_weight_buffer.wgt_valid", "u_core_reset_pipeline.shared_n", "u_fifo_clear.core_release", "u_fifo_clear.core_request"]
modes = ["func"]
reason = "the ready and valid flops are cleared at once by the pins so that no port takes or offers a transfer in reset, and their D input stays low for several cycles after a pin rises, so the release cannot change them; the reset pipeline and the clear handshake see a pin only through the synchronizer's clear as it is asserted"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location in the layout flow"
