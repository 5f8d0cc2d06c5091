# Triglavit-FLD

Triglavit-FLD is the EV-DO Rev. A forward-link serving-sector demodulator of a handset modem, in
IHP SG13G2 at 117.96 MHz. Four copies of the hardened partition `fld_sector` track up to four
active-set sectors: delay buffer, rake fingers with PN descrambling and 16-ary Walsh despreading,
pilot SINR per half-slot, maximal-ratio combining into 6-bit soft symbols and ping-pong slot
buffers. The top level `fld_top` turns the SINRs into a serving sector and a 4-bit DRC, sequences
handovers in slot order, streams soft symbols to the turbo decoder and holds the clocks, resets and
the AHB-Lite register port. Slot-rate logic runs on `dclk2` and `dclk4`, divided on the block.

![fld_top, routed](runs/fld_top/layout.png)

The picture is the routed top of the fbf7016 run (6,435 x 1,285 um, `make pictures` on its
`7_eco`): the west region with the clocks, the AHB-Lite slave, the predictor and the sequencer, the
four partitions in a row, and the 155 um south channel with the sector interfaces and the output
bank. The partition of the same run is in `runs/fld_sector/layout.png`.

**Status.** Release 1.1 (commit `608c97c`) is the last release signed off with `--release`
(SIGNOFF PASS at `fld_sector`, `fld_top` and `fld_top_drc_max` in one clean `make signoff` of its
commit, `runs/signoff_608c97c.rst`). Release 2.0 is a power revision of both levels: the DRC
ceiling is in the RTL, clock gates stop a held sector's datapath and idle register banks, and the
clock trees use smaller buffers. It also carries three functional mends and one timing mend in the
RTL: the MAC channel follows the forward-link subtypes of EV-DO Rev. A (MAC index to cover and
phase, subtype 2 with indices to 127, DRCLock in place of RPC; new sector register `MAC`), an
`rst_n` assertion can no longer leave the AHB-Lite slave in no state, the closing word keeps
`dec_last` and `dec_abort`, and the predictor compares against `THRESH` on `dclk` a cycle ahead of
the DRC port. The last `make signoff` of a commit on main is the fbf7016 run (`runs/signoff_fbf7016.rst`), one
uninterrupted `make signoff SIGNOFF_ARGS=--record` in a clean checkout of `fbf7016`:
**SIGNOFF PASS at `fld_sector`** (setup +0.105 ns, hold +0.009 ns) and **SIGNOFF PASS at
`fld_top`** (setup +0.065 ns, hold +0.061 ns, antenna passed). Of the project's own checks, flat
timing (every mode and corner), the crossing report, the clock check (insertion delay 4.838 ns
against 5.1; skew within each clock 0.675 ns at most and at every crossing pair 0.557 ns at most,
against 0.8), scan shift and four-state passed; the floorplan figures missed the partition's
utilization (see What is closed and what is open), which stands in `signoff/pending`. `--release`
was not run, so release 2.0 is not released. The hand-off views of the run's databases, written by
`make handoff` at `cfb6df1`, pass `make views-check` at both corners
(`runs/fld_top/views_vs_flat_cfb6df1.rst`).
The figures below are the fbf7016 run's unless a row names another. Later commits change no layout
input: `cfb6df1` changes how the hand-off views are written, `99c3633` adds the case `hold_launch`
and two port checks to the top's extra bench (the function checks of the CI run of `99c3633`
pass, `runs/fld_top/function_99c3633.log`), and the others add the runs' records and documents
and set the pending rows.

## Release 2.0 power

Power from sign-off power checks with extracted parasitics, at the typical corner
(`runs/power_baseline.rst`, `runs/power_steps.rst`).

| Figure | Goal | Release 1.1 | fbf7016 run | 9cb1650 run |
|---|---|---|---|---|
| running partition, workload run | at most 14.19 mW | 14.19 mW | 5.068 mW | 5.068 mW |
| held partition, standby run | at most 10% of a running one | 20.15 mW | 0.380 mW, 7.5%: met | 0.380 mW, 7.5% |
| top's own cells, workload run | | 7.31 mW | 3.575 mW | 3.570 mW |
| block, workload run (four sectors running) | at most 57.6 mW | 64.06 mW | 23.85 mW: met | 23.84 mW |
| block in standby (top, one running and three held partitions) | reported | 81.93 mW | 9.78 mW | 9.78 mW |

The fbf7016 run's standby run read 23.846 mW with the partitions' views, so the block in standby
draws 3.574 + 5.068 + 3 x 0.380 = 9.78 mW (`runs/fld_top/standby_power_fbf7016.log`,
`runs/fld_sector/held_power_fbf7016.log`).

## Targets and results

Release 2.0's figures come from the fbf7016 run (`runs/signoff_fbf7016.rst`); release 1.1's from
the 608c97c run.

| Target | Limit | Release 2.0 (fbf7016 run) | Release 1.1 |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS (29 checks passed) | PASS |
| partition setup, slow corner | >= 0 ns | +0.105 ns | +0.028 ns |
| partition hold, every corner | >= 0 ns | +0.009 ns (fast) | +0.014 ns |
| partition clock slew | 150 ps | PASS (clocks 10 of 10) | PASS |
| partition routing, antennas, LVS, DRC, IR | 0 markers, 2.0% drop | PASS (IR 0.063%) | PASS |
| partition mutants in sign-off | 85% and 70% | 86.7% and 95.0% | 29 and 20 |
| partition coverage, lines and branches | 90% | 99.3%, 98.8% | 98.8%, 97.5% |
| top sign-off | SIGNOFF PASS | PASS (30 checks passed, `levels` among them) | PASS |
| top setup, every mode and corner | >= 0 ns | +0.065 ns (func, slow, `dclk` to `dclk4`) | +0.404 ns |
| top hold, every mode and corner | >= 0 ns | +0.061 ns | +0.019 ns |
| top port registers, clock spread | within 0.5 ns of the mean | clocks 19 of 19: PASS | PASS |
| top antennas, slew, capacitance, fanout | ratio 200; Liberty limits, fanout 8 | antenna PASS; electrical 19 of 19: PASS | PASS |
| top crossings | every crossing listed, with its structure | 8 of 8: PASS | PASS |
| top mutants, coverage | 85% and 70%; 90% | 90.0% and 80.0%; 97.8%, 97.6% (at `99c3633`, with the `hold_launch` run and the port checks: 90.0% and 80.0%; 98.2%, 97.8%, CI run, `runs/fld_top/function_99c3633.log`) | 29 and 18; 97.5% |
| insertion delay, dclk family | <= 5.1 ns | `dclk` 4.838 ns at `u_sector0/u_slotbuf/write_count[7]_reg`, `dclk2` 4.460 ns, `dclk4` 4.627 ns (own clock check, slow): met | 3.797 ns |
| skew, within each clock and at crossings | <= 0.8 ns | within `dclk` 0.651 ns (setup) and 0.665 ns (hold), within `dclk2` 0.060 ns, within `dclk4` 0.651 ns (setup) and 0.675 ns (hold); every crossing pair within 0.557 ns (own clock check, slow): met | PASS |
| flat timing across the hierarchy | no negative slack | PASS: worst setup +0.066 ns (func, slow, `dclk` to `dclk4` at `g_sector_if[3].u_sector_if/rd_buf_reg`), hold +0.009 ns (func and shift, fast) | PASS |
| crossing report | no negative slack | PASS: 881 endpoints, no negative slack | PASS |
| outline, partition | <= 1.575 mm2 | 1.567 mm2 (1,478.72 x 1,059.5 um, held) | 1.567 mm2 |
| partition utilization | 52% | 50.72% on the held outline: missed (own floorplan check) | 52.42% |
| outline, top | <= 8.3 mm2 | 8.266 mm2 (6,434.88 x 1,284.5 um) | 8.266 mm2 |
| static IR drop, both levels | <= 3% | 0.186% (0.063% + 0.123%) | PASS |
| cells | | partition 21,898 synthesized, 416,290 um2 placed; top 5,995, 196,167 um2 | 23,056, 442,064 um2; 198,062 um2 |
| sample interval (bench) | <= 48 dclk | 48 | 48 |
| DRC latency (bench) | <= 8 dclk4 | 7 | 7 |
| hand-off views | written; never more optimistic than flat | views written at `cfb6df1` from the fbf7016 run's databases: `make handoff` PASS; `make views-check` PASS, every group at both corners reads at most the flat slack (inputs: `ahb_*` setup -0.008 ns slow, hold -0.001 ns; `smp_*` hold -0.002 ns; `runs/fld_top/views_vs_flat_cfb6df1.rst`) | up to 0.47 ns more |

## Releases

The repository carries no tags, so each release is named by its commit.

| Release | Commit | Change | Signed off by |
|---|---|---|---|
| 1.0 | `b143e0f` | first release | the b143e0f run: `make signoff` and `--release`, SIGNOFF PASS at both levels |
| 1.1 | `608c97c` | `DRC_LIMIT` (0x014) and `DRC = min(count, DRC_MAX)` as an ECO on 1.0's top; divided-clock arcs in the top's Liberty views | the 608c97c run: `make signoff`, SIGNOFF PASS at `fld_sector`, `fld_top` and `fld_top_drc_max`, own checks on both tops, `--release` of the ECO and its hand-off views |
| 2.0 | not released | the DRC ceiling in the RTL, clock gates and smaller clock buffers for power; the Rev. A MAC channel per forward-link subtype, the AHB-Lite slave's `rst_n` race, the closing word's flags and the registered threshold compare | the fbf7016 run (`make signoff SIGNOFF_ARGS=--record` in a clean checkout of `fbf7016`, uninterrupted): SIGNOFF PASS at `fld_sector` and `fld_top` (`runs/signoff_fbf7016.rst`); of the own checks only the floorplan figures missed (`signoff/pending`), and `--release` was not run. Its databases' hand-off views, written at `cfb6df1`, pass `make views-check`. Earlier runs: 9cb1650, 4d5c263 and b9ec851 passed sign-off and missed own checks, 1210d82 failed the top on one antenna net, b447e35 the partition on slack and clocks, d1a97b2 the top on setup |

Release 1.0's `signoff run signoff/NAME.toml --release` on the b143e0f run's databases gave
SIGNOFF PASS at `fld_sector` (30 passed) and `fld_top` (31 passed)
(`runs/fld_sector/release_b143e0f.log`, `runs/fld_top/release_b143e0f.log`), `make handoff` built
its views, and the strict antenna deck found 0 markers on its GDS (`runs/signoff_b143e0f.rst`).

You rebuild a release from its own commit, in a checkout of its own with `build/` linked to an
empty folder under `/var/cache`. For release 1.1:

    git worktree add --detach ../fld_release_1.1 608c97c
    cd ../fld_release_1.1
    mkdir -p /var/cache/fld_release_1.1 && ln -sfn /var/cache/fld_release_1.1 build
    make signoff

The lock that the `lock` check compares now holds release 1.1's bench and cases as the ECO's patches leave them, so at `608c97c` that one check fails; every build step and every other check is unchanged. At `608c97c`, `make signoff` builds release 1.0 at both levels from its RTL and then the ECO:
`eco/eco.mk` applies the patches in `eco/drc_max/` to a copy under `build/eco/drc_max/src/`,
synthesizes the patched top and runs `flow/eco_drc_max.tcl` on `build/fld_top/7_eco.odb`. It then
signs off `fld_sector`, `fld_top` and `fld_top_drc_max` and runs the own checks on both tops. The
ECO's sign-off, `signoff/fld_top_drc_max.toml`, has a `[frozen]` table on release 1.0's top
(ports, pins, pin order, outline and placement kept, TopMetal2 untouched) and the goals
`cells_added` at most 43, `cells_moved` and `cells_removed` 0 and `nets_rerouted` at most 117.
The ECO's own targets (`eco-build`, `own-checks-eco`, `handoff-eco`, `eco-release-bench`,
`pictures-eco`, `strict-antenna-eco`) run at that commit. The ECO's patches, make fragment, scripts
and configuration stay in the tree outside the build and CI (`eco/`, `flow/eco_drc_max.tcl`,
`scripts/eco_register_names.py`, `signoff/fld_top_drc_max.toml`, `doc/eco_drc_max.rst`). Release 1.0 is rebuilt the same
way from `b143e0f`. The ECO's plan, the spare-cell analysis and why new cells were placed instead
are in `doc/plan.rst` (DRC ceiling ECO), and its review in `doc/design_review.rst` (E1 to E5).

From release 2.0 the register and the ceiling are part of `rtl/`, `model/`, `tb/` and `tests/`,
and `make signoff` at the head builds both levels from that RTL, with the `DRC_MAX` flops on a
scan chain.

ECO figures from the 608c97c run (`runs/fld_top_drc_max/signoff_608c97c.log` and
`own_checks_608c97c.log`), equal to those of the earlier sign-off at `707d3e4`:

| Target | Limit | Measured |
|---|---|---|
| top setup, every mode, slow corner | >= 0 ns | +0.169 ns (`u_predictor/mac_drc[*]_reg/SCE`, from `thresh[49]`) |
| top hold, every mode and corner | >= 0 ns | +0.020 ns (shift, fast) |
| cells added, moved, removed | 43, 0, 0 | 43, 0, 0 |
| nets rerouted | <= 117 | 104 |
| crossing report | no negative slack | 902 endpoints, worst setup +0.169 ns, hold +0.141 ns at fast |
| skew at the new pairs (`drc_max` to `mac_drc`) | <= 0.8 ns | 0.177 ns setup, 0.093 ns hold (slow) |
| scan shift | every chain | 10 of 10 chains, the four `DRC_MAX` flops on none |
| bench on the patched RTL | 40 s | 12 of 12 runs, 46 s (over 40 s: the command notes it) |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 97.5% and 97.3%; 29 of 30, 18 of 20 |
| release 1.0's bench without `ahb`, RTL and gate level | pass | PASS (`make eco-release-bench` at `608c97c`, `runs/fld_top_drc_max/release_bench_608c97c.log`) |

## What is closed and what is open

The figures come from the fbf7016 run unless an item names another.

Closed:
- the DRC ceiling folded into `rtl/`, `model/`, `tb/` and `tests/`; release 1.1's ECO files stay in
  the tree outside the build and CI;
- the power goals: the block's workload 23.85 mW against 57.6 mW, the held partition 0.380 mW
  (7.5% of a running one); the block's standby power is 9.78 mW against 81.93 mW in release 1.1;
- the MAC channel of EV-DO Rev. A (`doc/interface.rst`, MAC channel; plan reviewed as M1 to M5 in
  `doc/design_review.rst`): register `MAC` at 0x40, cover and phase by MAC index, subtype 2, DRCLock
  slots; model, channel and regenerated cases, and the new case `mac_subtype2` in the extra bench
  of both levels; the MAC and slot-buffer latencies are stated;
- the AHB-Lite slave's `rst_n` race: the slave sees `rst_n` only through an `hclk` synchronizer
  that `hresetn` alone resets, and an unused state code returns to READY; the extra bench
  `fld_top_reset_race_tb` fails on the earlier RTL (352 of 642 trials) and passes now; the interface
  notes give the ERROR timing of a `dclk`-side access in the first `hclk` cycle after `hresetn`
  rises (two wait states);
- the closing word keeps `dec_last` and `dec_abort` while `dec_valid` is 0; the extra bench
  `fld_top_port_rules_tb` fails on the earlier RTL and passes now;
- the top's setup miss of the d1a97b2 run (-0.156 ns into `mac_drc`): the predictor registers its
  threshold compares on `dclk` (`doc/plan.rst`, Threshold compare; review T1 to T3);
- the partition's setup and clock slew misses of the b447e35 run: the tree stage gathers each leaf
  buffer to its registers and the ECO repairs slew (`runs/signoff_0f45b14_trial.rst`);
- insertion delay: 4.838 ns against 5.1 (5.996 ns in the 1210d82 run, 5.107 ns in the d1a97b2
  run). The partition hangs a clock gate that stands across a macro from its leaf buffer on the net
  that already reaches it, which took the partition's latest registers from 2.94 to about 2.70 ns
  after its clock pin, and the top's registers follow the partition's view
  (`runs/closure_partition_tail.rst`);
- skew within each clock and at every crossing pair between `dclk` and a divided clock: within
  `dclk` 0.665 ns (1.175 ns in the 1210d82 run, 0.915 ns in the d1a97b2 run), within `dclk4`
  0.675 ns, crossing pairs 0.557 ns at most (0.977 ns in the 1210d82 run). The predictor's `dclk4`
  gate aims 0.10 ns earlier and the west registers 0.07 ns later than in the 9cb1650 run, whose
  figures were 0.816 ns within `dclk` and 0.830 ns within `dclk4`
  (`runs/closure_partition_tail.rst`);
- the top's slew on long nets whose driver has no larger size: the top's ECO splits such a net
  with an `sg13g2_buf_16` halfway to its farthest load (the bb59655 trial failed sign-off on
  `net845` of the `rst_dclk_n` tree at 1.195 ns against 1.0; the fbf7016 run's top passes
  `electrical`);
- flat timing in both modes at both corners and the crossing report (the 1210d82 run's `scan_in[8]`
  hold and `u_sector3/u_regs/bad_finger_reg` setup misses): the top's flow times the partitions'
  inputs with 0.40 ns more setup uncertainty, since the partition views carry no derates, and the
  top's registers stand where the partition's view puts them (`doc/flow.rst`, Timing views);
- the top's antenna failure of the 1210d82 run (`slot_data[97]`): the top's ECO puts a buffer ahead
  of a gate whose every size is short of the antenna area; sign-off's antenna check passes;
- the top's clock tree (`runs/closure_top_tree.rst`): an `sg13g2_buf_16` trunk beside the root mux
  with a stage every 1,100 um and branches of two stages ending beside their taps;
- one uninterrupted `make signoff` of one commit (`fbf7016`) from a clean checkout, with SIGNOFF
  PASS at both levels and every own check but the floorplan figures passing;
- hand-off views no more optimistic than flat timing: each input's check arcs carry the distance
  of its budget's launch from the mean clock arrival, found as flat timing finds it, the effect of
  the clock ports' driver, and on hold the input driver's delay that the chip counts again
  (`doc/integration.rst`, Views against flat timing); `make views-check` passes at both corners
  on the fbf7016 run's databases with the views of `cfb6df1` (it read +0.018 ns slow and
  +0.010 ns fast at `ahb_*` input setup with the views of `fbf7016`);
- two one-line faults of the RTL that passed every test at `45be3d8` now fail the top's
  benches (`tb/README.rst`, Decoder port rule testbench). A source held as its slot is launched
  must get the closing word alone: the new case `hold_launch` holds sector 0 at the launch of
  slot 1, and `fld_top_port_rules_tb` runs it with `+launch_closing`, which fails the run unless
  the closing word comes on the edge that starts the slot. The same bench holds `scan_out` at 0,
  as the RTL ties it, through the `ahb` and `hold_launch` runs. Each fault, made in a scratch copy
  of the RTL, fails these runs; the RTL is unchanged;
- pending rows keyed to the item that fails, one row for each own check's miss.

Open:
- The floorplan figures check missed the partition's utilization: 50.72% against 52% on the
  outline held from release 1.1.
- Hand-off views: the `ahb_*` and `smp_*` hold rows read 0.001 to 0.002 ns less slack from the
  views than flat timing, so a later layout can take them past it; the setup arcs keep the input
  driver's delay twice, and the partition's hold arcs take a bound of up to 0.136 ns (slow, at
  `smp_data[14]`, whose port wire is long) for a driver delay of a few picoseconds.
- The partition views used by the top carry no derates on their check arcs: the top's flow allows
  0.40 ns for it at every partition input, and the top's sign-off, which reads the views with the
  clock's own uncertainty, is optimistic there by up to about that much; flat timing judges these
  paths. The same uncertainty in the top's sign-off constraints failed sign-off's `sdc` check,
  which reads a pin's uncertainty against every clock's floor.
- The partition's hold at the fast corner passed by +0.009 ns, with little margin for a later change.
- The top's clock trunk and branches route at the default width and spacing, and the top routes
  globally with the stock router: with the re-hung partition, resistance-aware global routing
  stopped with GRT-0183 in the slew repair's reroute.
- The `dclk` end of the register handshake reads `state`, which `hresetn` clears at once through
  its reset synchronizer, in strobe registers that only `rst_n` resets. Cutting that with a
  synchronized flag failed the locked bench's `rst_dclk` run, which expects a strobe to be dropped
  within half a `dclk` period of `hresetn`, so it stays as it is.
- The subtype 2 rows of the MAC channel (symbols in slots with `x mod 4 = 0`, DRCLock period 8 or
  16) cite the standard's section, whose text is not on this machine; no test vector comes from it
  (review M4).
- `--release` was not run at either level. The partition's bench runs took 74 s against the 40 s
  that the command notes.
- The top's setup passes by +0.065 ns at sign-off and +0.066 ns in flat timing, on a `dclk` to
  `dclk4` path from `u_registers/out_enable_reg` through the sequencer to
  `g_sector_if[3].u_sector_if/rd_buf_reg` (+0.217 ns in the 9cb1650 run), with little margin for a
  later change.
- The top's ECO sizes the repeater that it puts on a split net at `sg13g2_buf_16` whatever the
  loads; the fbf7016 run's split of `read_start[2]` drives a single load with it.
- Mutant survivors: partition `hold_settled` stuck at 1, a sum gate's clock inverted at the slot
  buffer's read gate, the despreader's hold condition stuck at 0, `raw_valid` never reset, a
  combined-sum gate enable with `hold` stuck at 0; top `step[4]` inverted, a constant in `show_valid`'s hold branch, `cfg_addr` never reset, the AHB
  `load_rdata` condition stuck at 1, the PN `start` stuck at 0, `next_seen` and `mac_low` never
  reset. They have no better test yet.
- The reset-race bench mixes five flops of the slave at one clock phase, and its mutant runs have
  no probe (the flattened copy), so they race the reset alone (`tb/README.rst`).
- The partition's view gives `rst_n` one scalar setup time.
- The top bench counts a sector as held only when its `CTRL` write has completed on the AHB-Lite
  port, so a closing word taken in the few cycles before that fails the run although the design
  behaves as specified. `hold_launch` holds its sector with a lead that stays clear of this; leads
  12 to 14 `dclk` cycles hit it (`tb/README.rst`, Hold at a slot launch).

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
| `make signoff` | both levels from RTL to GDS, `signoff run` on the partition and the held-partition power beside the top's layout, then on the top, then the standby power and `make own-checks`; verdicts in `build/signoff/<name>.log`, and a summary of both levels, the power runs and the own checks. Runs with `SIGNOFF_ARGS=--record` for a new revision, since its figures replace `runs/signoff.csv`; the fbf7016 run used the defaults `NUM_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_TOP_JOBS=12` (the thread count is among each stage's recorded inputs) |
| `make handoff` | hand-off views of both levels under `build/handoff/` (`doc/integration.rst`) |
| `make views-check` | the top's port slack from its Liberty views against flat timing, as a record under `runs/fld_top/` |
| `make strict-antenna` | the kit's antenna deck without diodes joined only by a higher metal, on the top's GDS (about 20 minutes) |
| `make clock-branches` | clock arrivals of the top by branch, with the pairs that bind the skew |
| `make pictures` | the layout pictures under `runs/` from the final databases |
| `make own-checks` | the project's own checks (`doc/checks.rst`), on the final databases and the sign-off parasitics |
| `make model` | Murphi models of the handover sequencer (outside CI) |
| `make fingers` | the RTL workload at 3 and 6 fingers |

Only `SIGNOFF PASS` from `signoff run` is signed off. `build/` should be a link to a folder under
`/var/cache` so that runs start empty. The documents are in `doc/` (start at `doc/index.rst`).
