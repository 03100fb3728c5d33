# Sign-off configuration of revision wide_eco2 of the derivative wide
include = "signoff/tcu_wide.limits.toml"
design = "build/wide_eco2/design.json"

# The kit's SystemVerilog file of this macro is an empty module and its Verilog model ORs a write
# into the old word, so the project's model stands in.
[[macro]]
name = "fakeram7_256x256"
model = "tb/cells/fakeram7_256x256.sv"

[files]
synth = "build/wide_eco2/synth/tcu.v"
def = "build/wide_eco2/final.def"
gds = "build/wide_eco2/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcu_shift.sdc"]

# The ECO script works on the routed database of the revision before; ports, pins and their order,
# the outline, the clock tree and the supply layers above M7 stay as they were there.
[frozen]
start = "build/wide_eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["g_counter*u_count_hold*"]
reason = "the HOLD, held and read flags of ECO 2 are new flops on existing leaves of their counters' clocks"

# An ECO adds or moves at most 300 standard cells, fill and taps aside.
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

# Scan flops replace the plain ones after the floorplan, and the chains are stitched after the
# first placement; the RTL declares the scan ports and ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is swapped in and stitched by the layout scripts"

# Feed points at both ends of every M9 strap on the north and south edges, where the
# neighbours' grid continues; make power-sources lists them for the current die.
[power.sources]
VDD = [["M9", 449.080, 1.871], ["M9", 449.080, 130.429], ["M9", 438.280, 1.871], ["M9", 438.280, 130.429], ["M9", 427.480, 1.871], ["M9", 427.480, 130.429], ["M9", 416.680, 1.871], ["M9", 416.680, 130.429], ["M9", 405.880, 1.871], ["M9", 405.880, 130.429], ["M9", 395.080, 1.871], ["M9", 395.080, 130.429], ["M9", 384.280, 1.871], ["M9", 384.280, 130.429], ["M9", 373.480, 1.871], ["M9", 373.480, 130.429], ["M9", 362.680, 1.871], ["M9", 362.680, 130.429], ["M9", 351.880, 1.871], ["M9", 351.880, 130.429], ["M9", 341.080, 1.871], ["M9", 341.080, 130.429], ["M9", 330.280, 1.871], ["M9", 330.280, 130.429], ["M9", 319.480, 1.871], ["M9", 319.480, 130.429], ["M9", 308.680, 1.871], ["M9", 308.680, 130.429], ["M9", 297.880, 1.871], ["M9", 297.880, 130.429], ["M9", 287.080, 1.871], ["M9", 287.080, 130.429], ["M9", 276.280, 1.871], ["M9", 276.280, 130.429], ["M9", 265.480, 1.871], ["M9", 265.480, 130.429], ["M9", 254.680, 1.871], ["M9", 254.680, 130.429], ["M9", 243.880, 1.871], ["M9", 243.880, 130.429], ["M9", 233.080, 1.871], ["M9", 233.080, 130.429], ["M9", 222.280, 1.871], ["M9", 222.280, 130.429], ["M9", 211.480, 1.871], ["M9", 211.480, 130.429], ["M9", 200.680, 1.871], ["M9", 200.680, 130.429], ["M9", 189.880, 1.871], ["M9", 189.880, 130.429], ["M9", 179.080, 1.871], ["M9", 179.080, 130.429], ["M9", 168.280, 1.871], ["M9", 168.280, 130.429], ["M9", 157.480, 1.871], ["M9", 157.480, 130.429], ["M9", 146.680, 1.871], ["M9", 146.680, 130.429], ["M9", 135.880, 1.871], ["M9", 135.880, 130.429], ["M9", 125.080, 1.871], ["M9", 125.080, 130.429], ["M9", 114.280, 1.871], ["M9", 114.280, 130.429], ["M9", 103.480, 1.871], ["M9", 103.480, 130.429], ["M9", 92.680, 1.871], ["M9", 92.680, 130.429], ["M9", 81.880, 1.871], ["M9", 81.880, 130.429], ["M9", 71.080, 1.871], ["M9", 71.080, 130.429], ["M9", 60.280, 1.871], ["M9", 60.280, 130.429], ["M9", 49.480, 1.871], ["M9", 49.480, 130.429], ["M9", 38.680, 1.871], ["M9", 38.680, 130.429], ["M9", 27.880, 1.871], ["M9", 27.880, 130.429], ["M9", 17.080, 1.871], ["M9", 17.080, 130.429], ["M9", 6.280, 1.871], ["M9", 6.280, 130.429]]
VSS = [["M9", 456.680, 1.871], ["M9", 456.680, 130.537], ["M9", 445.880, 1.871], ["M9", 445.880, 130.537], ["M9", 435.080, 1.871], ["M9", 435.080, 130.537], ["M9", 424.280, 1.871], ["M9", 424.280, 130.537], ["M9", 413.480, 1.871], ["M9", 413.480, 130.537], ["M9", 402.680, 1.871], ["M9", 402.680, 130.537], ["M9", 391.880, 1.871], ["M9", 391.880, 130.537], ["M9", 381.080, 1.871], ["M9", 381.080, 130.537], ["M9", 370.280, 1.871], ["M9", 370.280, 130.537], ["M9", 359.480, 1.871], ["M9", 359.480, 130.537], ["M9", 348.680, 1.871], ["M9", 348.680, 130.537], ["M9", 337.880, 1.871], ["M9", 337.880, 130.537], ["M9", 327.080, 1.871], ["M9", 327.080, 130.537], ["M9", 316.280, 1.871], ["M9", 316.280, 130.537], ["M9", 305.480, 1.871], ["M9", 305.480, 130.537], ["M9", 294.680, 1.871], ["M9", 294.680, 130.537], ["M9", 283.880, 1.871], ["M9", 283.880, 130.537], ["M9", 273.080, 1.871], ["M9", 273.080, 130.537], ["M9", 262.280, 1.871], ["M9", 262.280, 130.537], ["M9", 251.480, 1.871], ["M9", 251.480, 130.537], ["M9", 240.680, 1.871], ["M9", 240.680, 130.537], ["M9", 229.880, 1.871], ["M9", 229.880, 130.537], ["M9", 219.080, 1.871], ["M9", 219.080, 130.537], ["M9", 208.280, 1.871], ["M9", 208.280, 130.537], ["M9", 197.480, 1.871], ["M9", 197.480, 130.537], ["M9", 186.680, 1.871], ["M9", 186.680, 130.537], ["M9", 175.880, 1.871], ["M9", 175.880, 130.537], ["M9", 165.080, 1.871], ["M9", 165.080, 130.537], ["M9", 154.280, 1.871], ["M9", 154.280, 130.537], ["M9", 143.480, 1.871], ["M9", 143.480, 130.537], ["M9", 132.680, 1.871], ["M9", 132.680, 130.537], ["M9", 121.880, 1.871], ["M9", 121.880, 130.537], ["M9", 111.080, 1.871], ["M9", 111.080, 130.537], ["M9", 100.280, 1.871], ["M9", 100.280, 130.537], ["M9", 89.480, 1.871], ["M9", 89.480, 130.537], ["M9", 78.680, 1.871], ["M9", 78.680, 130.537], ["M9", 67.880, 1.871], ["M9", 67.880, 130.537], ["M9", 57.080, 1.871], ["M9", 57.080, 130.537], ["M9", 46.280, 1.871], ["M9", 46.280, 130.537], ["M9", 35.480, 1.871], ["M9", 35.480, 130.537], ["M9", 24.680, 1.871], ["M9", 24.680, 130.537], ["M9", 13.880, 1.871], ["M9", 13.880, 130.537], ["M9", 3.080, 1.871], ["M9", 3.080, 130.537]]

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "dbg_rst_n"]
modes = ["func"]
reason = "each reset pin enters its domain through a two-flop synchronizer; test_mode, held at 0, closes the bypass"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.close_request", "u_link.close_ack", "u_link.clear_request"]
reason = "single-bit levels of the link reset handshake, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_request_fifo.write_gray", "u_link.u_request_fifo.read_gray", "u_link.u_response_fifo.write_gray", "u_link.u_response_fifo.read_gray"]
gated_by = ["u_link.debug_fifo_rst", "u_link.link_behind_reset"]
reason = "Gray-coded FIFO pointers, of which one bit changes a step; each FIFO half's reset clears its synchronizers while the link is closed"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_request_fifo.storage", "u_link.u_response_fifo.storage"]
reason = "a FIFO word is written before the write pointer that covers it crosses, and held until the read pointer frees it"

# Hand-off views committed as generated files (make handoff REVISION=wide_eco2, then make handoff-update)
[[rebuilt]]
committed = "handoff/wide_eco2/tcu.lef"
built = "build/handoff/wide_eco2/tcu.lef"

[[rebuilt]]
committed = "handoff/wide_eco2/tcu_*.lib"
built = "build/handoff/wide_eco2/tcu_*.lib"

[[rebuilt]]
committed = "handoff/wide_eco2/pin_order.txt"
built = "build/handoff/wide_eco2/pin_order.txt"
