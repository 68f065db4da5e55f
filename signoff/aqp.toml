include = "signoff/aqp.limits.toml"
design = "design.json"

[files]
synth = "build/aqp/synth/aqp.v"
odb = "build/aqp/final/aqp.odb"
gds = "build/aqp/final/aqp.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/aqp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aqp_shift.sdc"]

# Scan is stitched by the flow, after synthesis; in func scan_en is 0
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the scan chains after synthesis, and scan_en is held at 0 in functional mode"

# QP fields are eight bits wide on the port, and a QP of 0 to 51 needs six
[[allow]]
what = "constant_output"
names = ["qp_data[6]", "qp_data[7]", "qp_data[14]", "qp_data[15]", "qp_data[22]", "qp_data[23]",
         "qp_data[30]", "qp_data[31]", "qp_data[38]", "qp_data[39]", "qp_data[46]", "qp_data[47]",
         "qp_data[54]", "qp_data[55]", "qp_data[62]", "qp_data[63]"]
reason = "each QP field is eight bits on the port, and a final QP lies between 0 and 51, so bits 7 and 6 of every field are 0"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous, and each passes its own two-stage aqp_sync before it acts synchronously"

# Ring reset state, configuration toggle and status handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_reset_state", "u_ring.write_toggle", "u_ring.status_acknowledge", "u_config.status_request"]
reason = "one-bit levels, each taken through a two-stage aqp_sync in the receiving domain"

# Configuration held in the ring registers
[[crossing]]
scheme = "qualified"
from = ["u_ring.base_qp", "u_ring.tree_strength", "u_ring.activity_strength", "u_ring.frame_mean",
        "u_ring.dead_zone", "u_ring.qp_min", "u_ring.qp_max", "u_ring.frame_width",
        "u_ring.frame_height", "u_ring.lane_enable"]
to = ["u_config.base_qp", "u_config.tree_strength", "u_config.activity_strength", "u_config.frame_mean",
      "u_config.dead_zone", "u_config.qp_min", "u_config.qp_max", "u_config.frame_width",
      "u_config.frame_height", "u_config.lane_enable"]
reason = "the ring registers hold still for at least three ring cycles after a write, across a ring reset too, since no write is applied once the reset reaches the handshake stage; a ring reset of any length clears them only while the reset state that the clk side follows has been set for two ring edges, and that state falls two ring edges after the last clear; the clk side loads them only when the synchronised write toggle changes (proved by make crossing-proof)"

# Status snapshot to the ring
[[crossing]]
scheme = "qualified"
from = ["u_config.status_dropped"]
to = ["u_ring.dropped_records"]
reason = "the clk side loads a snapshot only as it flips its request and holds it until the synchronised acknowledge returns, and the ring side loads it only when the synchronised request changes; no reset of clk touches the pair, a ring reset clears the acknowledge while the clk side holds its request, and the ring answers again only once its synchroniser holds that request (proved by make crossing-proof)"
