# Triglavit-FLD

Triglavit-FLD is the EV-DO Rev. A forward-link serving-sector demodulator of a handset modem, in
IHP SG13G2 at 117.96 MHz. Four copies of the hardened partition `fld_sector` track up to four
active-set sectors: delay buffer, rake fingers with PN descrambling and 16-ary Walsh despreading,
pilot SINR per half-slot, maximal-ratio combining into 6-bit soft symbols and ping-pong slot
buffers. The top level `fld_top` turns the SINRs into a serving sector and a 4-bit DRC, sequences
handovers in slot order, streams soft symbols to the turbo decoder and holds the clocks, resets and
the AHB-Lite register port. Slot-rate logic runs on `dclk2` and `dclk4`, divided on the block.

![fld_top, routed](runs/fld_top/layout.png)

The picture is the routed top of the `make signoff` run of `306916a` (6,435 x 1,285 um, `make
pictures` on `7_eco`): the west region with the clocks, the AHB-Lite slave, the predictor and the
sequencer, the four partitions in a row, and the 155 um south channel with the sector interfaces
and the output bank. The partition alone is in `runs/fld_sector/layout.png`.

**Status: not signed off.** The last `make signoff` run that reached sign-off at both levels is
that of `306916a`, from a clean checkout (log `runs/fld_top/signoff_306916a.log`): partition
**SIGNOFF PASS** (28 passed); top **SIGNOFF FAIL, 24 passed**. The top met setup (+0.221 ns) and
hold (+0.066 ns) in every mode and corner; it failed slack only because the pending row for the
old setup miss had to go, and stayed open on 5 slew pins behind buffers that the ECO had judged
without wires, and on 1 Metal2 short and 3 spacing markers where ECO cells' pins lay under held
clock wires (routing, lvs, drc). Its own checks passed except the clock check, whose within-clock
figure came from `report_clock_skew`; measured from register pairs (`d281994`) on the same
database it passes. The commits after it repair those causes (a second slow ECO round, clock nets
left regular in the slow ECO session) and add the Metal5 capacitance fit, the clock-tree target
from the routed tree, spare cells and the partition ECO's slew repair. The `make signoff` runs of
`01a72a0`, `d281994` and `7a37ac3` stopped in the top's ECO on two faults of that script, mended in
`7a37ac3` and `18d4fd3`, and the run of `d648726` gave the partition SIGNOFF FAIL on 5 slew pins
(2.68 ns against 2.51), mended in `3535c20`. No run of the current commit has reached sign-off yet.
The misses stand in `signoff/pending`.

**RTL.** The RTL was frozen at `84cef06`. `dd16ed1` and `3e7dabe` register `PRED_CFG` on `dclk4`
in the predictor, to end the one-`dclk` crossing that missed setup by 0.145 ns
(`u_registers/hysteresis[1]` to `u_predictor/serving_value[11]`, run of `7c1bf83`); a written
`PRED_CFG` now counts from the second `dclk4` edge (`doc/interface.rst`).

## Targets and results

Figures come from the `make signoff` run of `306916a` (clean checkout, `runs/signoff.csv`) unless
a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| partition setup, slow corner, max RC | >= 0 ns | +0.060 ns (sign-off, PASS) | `runs/fld_sector/signoff_306916a.log` |
| partition hold, fast corner, min RC | >= 0 ns | +0.018 ns (sign-off, PASS) | `runs/fld_sector/signoff_306916a.log` |
| top setup, slow corner | >= 0 ns | +0.221 ns (sign-off, every mode): met | `runs/fld_top/signoff_306916a.log` |
| top hold | >= 0 ns | +0.066 ns, every mode and corner (sign-off): met | `runs/fld_top/signoff_306916a.log` |
| top slew | <= 1 ns | 5 pins over at slow, worst 1.708 ns, behind ECO buffers (was 19 at `7c1bf83`, 248 at `785a2ac`): missed | `runs/fld_top/route_capacity.rst` |
| top router markers, antennas, opens | 0 | 1 Metal2 short and 3 spacing markers at held clock wires: missed | `runs/fld_top/signoff_306916a.log` |
| top DRC, kit's main rules | 0 | 3 M2.b at the same wires: missed | `runs/fld_top/signoff_306916a.log` |
| top detailed route | about an hour | 539 s to 0 markers, from 6,722 violations (was 11,432 s from 22,288) | `runs/fld_top/route_capacity.rst` |
| strict antenna deck, top | ratio <= 220 | 200.7 on one net (GDS of `7c1bf83`; not run on later GDS) | `runs/fld_top/antenna_strict.rst` |
| insertion delay, dclk port to any flop or SRAM | <= 5.1 ns | 2.830 to 3.797 ns, slow, flat (own check): met | `make clock-check` |
| skew within a clock | <= 0.8 ns | dclk 0.545 and 0.376 ns, dclk4 0.748 and 0.777 ns, hclk 0.047 ns, slow, register pairs (own check, `d281994` script on the `306916a` database): met | `make clock-check` |
| skew at crossing register pairs | <= 0.8 ns | dclk to dclk4 0.746 ns, others under 0.4 ns (same run): met | `make clock-check` |
| outline, top | <= 8.3 mm2 | 8.266 mm2 (6,434.88 x 1,284.5 um) | sign-off figures |
| outline, partition | <= 1.575 mm2 | 1.567 mm2 | sign-off figures |
| channel between partitions | <= 40 um | 40 um | `flow/fld_top.cfg.tcl` |
| static IR drop, partition + top | <= 3% (2.0% + 1.0%) | own check passed (`make floorplan-figures`) | `runs/fld_top/signoff_306916a.log` |
| sample interval (bench) | <= 48 dclk | 48 | sign-off bench, both levels |
| DRC latency (bench) | <= 8 dclk4 | 7 | sign-off bench, both levels |
| mutants caught | 26 of 30, 14 of 20 control | top 27 and 18, partition 29 and 18 (`3ae8575`, signoff `--only` runs) | `tb/README.rst` |
| coverage, lines and branches | 90% | top 97.5% and 97.2% (`3ae8575`); partition 98.8% and 98.1% | sign-off |

## What is closed and what is open

Closed:
- specification, reference model, RTL of both levels and the self-checking bench (eleven runs,
  bit-exact against the model), with directed runs for the surviving control mutants;
- bench, coverage and mutants at both levels, and `--early` at both levels, in CI;
- the partition signed off (SIGNOFF PASS) in the clean `make signoff` run of `306916a`, as in the
  runs of `0d58349`, `785a2ac`, `103c4d7` and `7c1bf83`;
- the top's routing capacity: the output bank on the partitions' ports and a 155 um channel, global
  routing without overflow at the project's layer adjustments, detailed routing to 0 markers in
  9 minutes (`runs/fld_top/route_capacity.rst`);
- top setup and hold met in sign-off, and flat timing and the crossing report with no negative
  slack, in the run of `306916a`;
- hand-off views (`make handoff`), the crossing report and its excerpt, the strict antenna check,
  spare cells at both levels (`doc/integration.rst`);
- CI (`.ci/run` with an empty HOME) passed on a clean clone of `2f236fe` in 17.6 minutes, with the
  benches and the layout checks side by side (24 minutes in sequence before).

Open:
- top slew (5 pins) and the short and spacing markers at held clock wires, in the run of
  `306916a`; the causes are addressed in later commits, not yet measured in a complete run;
- the partition with spare cells: 5 slew pins in the run of `d648726`, repaired by the ECO of
  `3535c20` on a copy of that run's database, not yet in a complete run;
- release 1.0: no run of one commit has given SIGNOFF PASS at both levels, so no release run and no
  tag were made.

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
| `make handoff` | hand-off views of both levels under `build/handoff/` (`doc/integration.rst`) |
| `make strict-antenna` | the kit's antenna deck without diodes joined only by a higher metal, on the top's GDS (about 20 minutes) |
| `make clock-branches` | clock arrivals of the top by branch, with the pairs that bind the skew |
| `make pictures` | the layout pictures under `runs/` from the final databases |
| `make own-checks` | the project's own checks (`doc/checks.rst`), on the final databases and the sign-off parasitics |
| `make model` | Murphi models of the handover sequencer (outside CI) |
| `make fingers` | the RTL workload at 3 and 6 fingers |

Only `SIGNOFF PASS` from `signoff run` is signed off. `build/` should be a link to a folder under
`/var/cache` so that runs start empty. The documents are in `doc/` (start at `doc/index.rst`).
