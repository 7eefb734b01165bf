# Vector partition: settings of every revision; each revision's own file names its design description

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# The other partitions' SRAMs, for the top-level bench that tests this partition in place
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every partition has the same test ports; inside a partition the SRAM enables are held off by scan_en, and the reset bypass that test_mode drives is in the top"

# Registered partition ports: the top's wires take the rest of the cycle
[[timing.port]]
name = ["csi_*", "cfg_*", "job_*", "feed_*", "ret_*", "wgt_*", "grp_done", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location in the layout flow"
