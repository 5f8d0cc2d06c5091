# Triglavit-FLD

Triglavit-FLD is the EV-DO Rev. A forward-link serving-sector demodulator of a handset modem, in
IHP SG13G2 at 117.96 MHz. Four copies of the hardened partition `fld_sector` track up to four
active-set sectors: delay buffer, rake fingers with PN descrambling and 16-ary Walsh despreading,
pilot SINR per half-slot, maximal-ratio combining into 6-bit soft symbols and ping-pong slot
buffers. The top level `fld_top` turns the SINRs into a serving sector and a 4-bit DRC, sequences
handovers in slot order, streams soft symbols to the turbo decoder and holds the clocks, resets and
the AHB-Lite register port. Slot-rate logic runs on `dclk2` and `dclk4`, divided on the block.

![fld_sector, routed](runs/fld_sector/layout.png)

The picture is the routed partition (1,479 x 1,060 um, `make pictures` on `7_eco`): the two 512x64 slot buffers at the
south-west corner facing each other across their register channel, the 256x32 delay buffer at
the north edge.

**Status: the partition is signed off; the top is not.** The partition gave **SIGNOFF PASS** in
the clean `make signoff` runs of `0d58349` and `785a2ac` (`runs/signoff_clean/second_run.rst`), and
again in the `make signoff` runs of `ae93f8e` and `103c4d7` (same clone, make rebuilding only
changed stages). The top was routed from a clean checkout of `98a00fb` brought to `785a2ac` (0
router markers, 0 antenna nets, `runs/fld_top/signoff_route.rst`). The `make signoff
SIGNOFF_ARGS=--record` run of `103c4d7` ran to its end on that routed top, with the ECO stage
holding every clock net as a special net while the routers run
(`runs/fld_top/eco_second.rst`, log `runs/fld_top/signoff_eco_103c4d7.log`): **SIGNOFF FAIL
fld_top, 23 passed**; no clock net open and every net annotated, but 7 Metal2 shorts and 5 spacing
markers between held clock leaf nets and rerouted signal nets (routing, lvs, drc), and func setup
-5.490 ns and 122 slew pins (worst 10.07 ns) on new nets that the ECO's incremental global route
sent round the partitions. Releasing the clock nets that the router's markers name, and routing
again, was tried (`12e0b6b`) and taken out. The detours come from the incremental global route,
which counts the rerouted nets' own old wires as taken; `7c1bf83` routes the nets without wires
globally again before the detailed route. Its `make signoff SIGNOFF_ARGS=--record` run (log
`runs/fld_top/signoff_eco_7c1bf83.log`): partition SIGNOFF PASS; top **SIGNOFF OPEN, 24 passed**,
open only under pending rows: func setup -0.145 ns (4 endpoints), 19 slew pins (worst 1.518 ns),
and the shorts at held clock leaf wires (routing, lvs, drc). The misses, each with its
figure, are in `signoff/pending`.

**RTL freeze.** The RTL under `rtl/` is frozen at commit `84cef06`, the last commit that changed it.
The partition's sign-off (equivalence, gate simulation, bench, coverage, mutants) and the top's
bench, coverage and mutants ran on this RTL. A later RTL change needs a reason from a report, a
review or a failing test, named in its commit message.

## Targets and results

Figures name their run (records under `runs/`). Partition figures come from the clean `make
signoff` runs of commits `0d58349` and `785a2ac`, which gave the same figures; top figures from the
`make signoff` run of `103c4d7` on the routed top of the clean run of `785a2ac`, and from earlier
ECO runs on that routed top, as each row names.

| Target | Limit | Measured | Run |
|---|---|---|---|
| partition setup, slow corner, max RC | >= 0 ns | +0.061 ns (sign-off, PASS) | `runs/signoff_clean/second_run.rst` |
| partition hold, fast corner, min RC | >= 0 ns | +0.018 ns (sign-off, PASS) | `runs/signoff_clean/second_run.rst` |
| top setup, slow corner | >= 0 ns | -0.145 ns in the `make signoff` run of `7c1bf83` (sign-off, func, 4 endpoints); -5.490 ns in that of `103c4d7`; -0.780 ns on `6_final`: missed | `runs/fld_top/eco_second.rst` |
| top hold | >= 0 ns | +0.013 ns, every mode and corner (sign-off, `make signoff` run of `7c1bf83`); flat shift hold +0.018 ns at fast (own check, run of `103c4d7`): met | `runs/fld_top/eco_second.rst` |
| top slew | <= 1 ns | 19 pins over at slow, worst 1.518 ns (sign-off, `make signoff` run of `7c1bf83`); 122 pins in that of `103c4d7`; 248 pins on `6_final`: missed | `runs/fld_top/eco_second.rst` |
| top router markers, antennas, opens | 0 | 0 antenna nets and no open net; 7 Metal2 shorts and 6 spacing markers at held clock wires (sign-off routing, `make signoff` run of `7c1bf83`): missed | `runs/fld_top/eco_second.rst` |
| top DRC, kit's main rules | 0 | 6 M2.b at the same held clock wires (sign-off drc, `make signoff` run of `7c1bf83`): missed | `runs/fld_top/eco_second.rst` |
| scan_clk port skew, shift | <= 1.2 ns | sign-off clocks: PASS (2.39 ns on the first top) | `runs/fld_top/signoff_route.rst` |
| insertion delay, dclk port to any flop or SRAM | <= 5.1 ns | 3.058 to 4.028 ns, slow corner, flat, `7_eco` of the `make signoff` run of `7c1bf83` (own check): met | `runs/fld_top/eco_second.rst` |
| skew at crossing register pairs | <= 0.8 ns | dclk to dclk4 pairs 0.812 ns at slow, `7_eco` of `7c1bf83` (own check): missed | `runs/fld_top/eco_second.rst` |
| skew within a clock | <= 0.8 ns | partition 0.34 ns (sign-off); flat dclk 1.298 ns (setup) and -0.976 ns (hold), dclk4 -1.077 ns (hold), `7_eco` of `7c1bf83` (own check): missed | `runs/fld_sector/signoff_eco.rst`, `runs/fld_top/eco_second.rst` |
| partition utilization | 52% | 52.25% routed | `runs/signoff_clean/README.rst` |
| channel between partitions | <= 40 um | 40 um | `flow/fld_top.cfg.tcl` |
| static IR drop, partition + top | <= 3% (2.0% + 1.0%) | 0.190% (partition 0.097%, top 0.093%, own check on sign-off's figures; 1.34% VSS on the first top) | `runs/own_checks_route/README.rst`, `runs/fld_top/ir_rail.rst` |
| sample interval (bench) | <= 48 dclk | 48 | sign-off bench, both levels |
| DRC latency (bench) | <= 8 dclk4 | 7 | sign-off bench, both levels |
| mutants caught | 26 of 30, 14 of 20 control | partition 86.7% and 90.0% (sign-off); top 26 and 14 (CI) | `runs/signoff_clean/README.rst`, CI |
| coverage, lines and branches | 90% | partition 98.8% and 98.1% (sign-off), top 97.1% and 97.0% | sign-off; top coverage run of commit `0d58349` (now in CI) |

Cells at the first full synthesis (flow synthesis, commit `4f06754`): the partition has 23,056
cells, 21,636 without buffers and ties, against the planned 17,000, at `NUM_FINGERS` = 3, the count
nearest the plan (a flat count gives 19,240 at 3 fingers and 19,685 at 4). The eight 15-bit
squarers of the SINR unit take about 4,600 cells, since the SINR must reach its port 14 cycles
after the last pilot chip. The top's own logic is 6,553 cells (6,148 without buffers and ties)
against the planned 11,000, because the predictor and sequencer work on one sector a step at
`dclk4`.

## What is closed and what is open

Closed:
- specification, reference model, RTL of both levels and the self-checking bench (ten runs,
  bit-exact against the model); RTL freeze at `84cef06`;
- bench, coverage and mutants at both levels, and `--early` at both levels, in CI;
- Murphi models of the handover sequencer (`make model`), the finger-range script (`make fingers`);
- the partition: rebuilt from a clean checkout by `make signoff` and signed off (SIGNOFF PASS), twice,
  and again in the `make signoff` runs of `ae93f8e` and `103c4d7`;
- the top routed to GDS from a clean checkout with no router markers and no antenna nets, on the
  signed-off partition's views; its scan_clk balance in shift, VSS rail, crossing entries and
  unread-port entry pass their sign-off checks on that routed top;
- `make signoff SIGNOFF_ARGS=--record` run to its end at both levels (`103c4d7`), verdicts and
  misses recorded (`runs/fld_top/eco_second.rst`, `signoff/pending`), the top's figures in
  `runs/signoff.csv`; every own check ran and reported;
- the top's ECO keeps the clock network whole: every clock wire came back shape for shape through
  the ECO's routes in that run, with no clock net open and every net annotated;
- flat shift hold at both corners after the ECO's shift sessions (+0.018 ns at fast, own check);
- CI (`.ci/run` with an empty HOME) installs pytest and NumPy from the distribution where apt is
  there; it passed on a clean clone of `c4c3e00` (24 minutes; later commits change the ECO script,
  records and docs only).

Open:
- the top's routing, lvs and drc: 7 Metal2 shorts and 5 spacing markers where a rerouted signal
  net meets a held clock leaf wire; releasing such clock nets for a second route did not work yet
  (`runs/fld_top/eco_second.rst`);
- the top's func setup (-0.145 ns at slow, 4 endpoints) and slews (19 pins, worst 1.518 ns) in the
  run of `7c1bf83`, whose second global route removed the detours of `103c4d7`
  (-5.490 ns, 122 pins) (`runs/fld_top/eco_second.rst`);
- the own checks on `7_eco` of the run of `7c1bf83`: flat timing and the crossing report miss func
  setup at slow (dclk -0.171 ns, dclk4 -0.145 ns, dclk2 -0.028 ns); the clock check misses skew
  within dclk (1.298 ns setup, -0.976 ns hold), within dclk4 (-1.077 ns hold) and at the dclk to
  dclk4 pairs (0.812 ns); floorplan figures, scan shift and four-state pass;
- the top's detailed route takes about two hours and the antenna rounds another hour, and each ECO
  session with a large reroute 90 minutes, which leaves room for one top build in a session.

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and the
IHP SG13G2 PDK under `$PDK_ROOT`. `rumur` (Debian package) runs the Murphi models.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, bench with coverage and mutants, the partition through global placement, the floorplan check and its failing input, early sign-off of both levels |
| `make LEVEL=fld_sector gds eco` | the partition from RTL to GDS, one checkpoint a stage, then the setup ECO |
| `make LEVEL=fld_top place` | the top through placement, on the partition's views |
| `make signoff` | both levels from RTL to GDS, `signoff run` on the partition beside the top's layout, then on the top, then `make own-checks`; verdicts in `build/signoff/<level>.log` |
| `make pictures` | the layout pictures under `runs/` from the final databases |
| `make own-checks` | the project's own checks (`doc/checks.rst`), on the final databases and the sign-off parasitics |
| `make model` | Murphi models of the handover sequencer (outside CI) |
| `make fingers` | the RTL workload at 3 and 6 fingers |

Only `SIGNOFF PASS` from `signoff run` is signed off. `build/` should be a link to a folder under
`/var/cache` so that runs start empty. The documents are in `doc/` (start at `doc/index.rst`).
