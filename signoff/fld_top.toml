include = ["signoff/fld_top.limits.toml", "signoff/fld_top_power$power_case.toml"]
name = "fld_top$power_case"
design = "designs/fld_top$power_case.json"
patience = 4

# Partition views: the routed partition's, or a placed one's for the early check in CI
[vars]
views = "build/fld_sector"

# Bench of the power check: "" for the workload, "_standby" for the standby case
power_case = ""

[files]
synth = "build/fld_top/1_synth.v"
odb = "build/fld_top/7_eco.odb"
gds = "build/fld_top/7_eco.gds"

# Design rules
# The top holds about 11,000 cells of its own beside four partitions, whose own runs check the kit's
# extra rules on their GDS. The top's run checks the main rules only, as a release run does above
# 10,000 cells.
[decks]
extra_rules = false

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fld_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fld_top.shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Hardened sector partition
[[macro]]
name = "fld_sector"
lef = "$views/fld_sector.lef"
gds = "build/fld_sector/7_eco.gds"
lib = { slow = "$views/fld_sector_slow.lib", typical = "$views/fld_sector_typ.lib", fast = "$views/fld_sector_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the grid and the chains are stitched after global placement"

# Ports that the specification's budgets leave out
# The fabric releases hresetn on an hclk edge like the AHB-Lite inputs, so it takes their budget.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 6.2]

# scan_clk reaches only the root mux inputs that case analysis deselects in func, and keeps the
# shift budget there.
[[timing.port]]
name = "scan_clk"
modes = ["func"]
input_ns = [0.0, 10.0]

# Unread ports
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the register slave answers SEQ as it answers NONSEQ, so only HTRANS[1] (a transfer or not) is read"

# Clock-domain crossings
# The register handshake between hclk and dclk is a request and acknowledge pair, each through a
# two-stage synchronizer. The bus access and the read data are held while their side's flag is up.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_reg", "u_regbus.ack_reg"]
reason = "register handshake flags, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.write_reg", "u_ahb.wdata[*]_reg", "u_ahb.address[*]_reg"]
reason = "the bus access is held from the request until the acknowledge, and the dclk side loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regbus.rdata[*]_reg"]
reason = "read data is held from the acknowledge until the request falls, and the hclk side takes it only on the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clocks.u_reset_rst_dclk.stage*_reg", "u_clocks.u_reset_rst_hclk.stage*_reg"]
modes = ["func"]
reason = "the block reset is asserted asynchronously and released through a two-stage synchronizer in each domain"

# The AHB-Lite slave reads the hclk synchronizer of rst_n through u_ahb.u_sync_ready, which hresetn
# alone resets. Both are hclk registers, so this reset-domain crossing has no entry here: the
# crossings check does not judge reset-domain crossings, and the extra bench fld_top_reset_race_tb
# tests it.

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_clocks.u_reset_hresetn_dclk.stage*_reg"]
modes = ["func"]
reason = "the bus reset reaches the dclk side's handshake through a two-stage reset synchronizer"

# Scan inputs
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_sector*.scan_in"]
reason = "scan_in is read only in shift, and the partitions' scan path is deselected in the functional mode"

# Runs beyond the twelve of the design file: standby, releases around the start slot, and the
# subtype 2 MAC channel
[[extra_bench]]
top = "fld_top_tb"
files = ["tb/fld_top_tb.sv"]
plusargs = ["+test=standby", "+test=hold_release", "+test=mac_subtype2"]

# Port rules: the decoder port after a closing word, on the run that holds sector 3 while it
# streams; the closing word alone, on the run that holds a source as its slot is launched; and
# scan_out tied to 0 in the RTL, on both
[[extra_bench]]
top = "fld_top_port_rules_tb"
files = ["tb/fld_top_tb.sv", "tb/fld_top_port_rules_tb.sv"]
plusargs = ["+test=ahb", "+test=hold_launch +launch_closing"]

# rst_n against every hclk edge of a register access, with the slave's flops mixed. A mix can
# leave the state at an unused code, which the unique case check would stop on, so the run
# judges it at the ports with assertions off.
[[extra_bench]]
top = "fld_top_reset_race_tb"
files = ["tb/fld_ahb_race_probe.sv", "tb/fld_top_reset_race_tb.sv"]
plusargs = { reset_race = "+verilator+noassert" }
