# im2c: receive IM2 canceller

`im2c` removes the second-order intermodulation product that the transmitter
leaks into one receive chain of an 8T8R FDD transceiver. The TX reference is
delayed, squared to its envelope, shifted to the receive offset, decimated,
aligned to a fraction of a sample, and fed to a complex NLMS filter whose
estimate is subtracted from the RX stream. The chip carries eight copies.
The block is one flat hardened level on ASAP7, about 53,000 to 56,500
instances with its 16 SRAMs, closed in func_A (clk_core at 1228.8 MHz),
func_B (983.04 MHz) and scan shift on one layout. Release 1.0 is laid out on a 211.6 x 152.3 um die,
release 1.1 is an ECO on that layout (a firmware clear of the overrun counts,
and each port buffer beside its pin), and release 2.0 (`im2c_compact`) lays
release 1.1 out anew on a 189.8 x 135.8 um die. Release 2.1
(`im2c_compact_lp`) keeps release 2.0's outline, pins and SRAM places and
gates each SRAM's clock with its own enable, with six more register gates
and the scan-shift trees balanced. Release 3.0 (`im2c_fast`) is release
2.1 with `clk_a`, and `clk_core` in func_A, at 1474.56 MHz (678.1 ps in the
constraints) on the same outline. Release 3.1 is release 3.0 with the reset
of its handshakes from `pclk` to `clk_core` mended, laid out anew by the
grade's flow.

![routed layout of release 3.1 by unit](doc/im2c_fast31_routed.png)

Release 3.1 routed (run `fast31-03`), each cell coloured by its unit: the
capture SRAMs in the north row, the delay-line SRAMs below them, the
canceller in the south-east, and the pins on all four edges.

## Targets and results

Each column comes from a fresh clone of the release's commit with an empty
build folder: release 1.0 from `signoff-06`, release 1.1 from `release-02`
with its own checks from `eco-02` on the same layout, and release 2.0 from
`signoff-12` and `release-04`, and release 2.1 (commit 7c7d696) from
`signoff-13` and `release-05`, its own checks from the make of
`signoff-13`, and release 3.0 (commit e90d20c, layout of fd32fb3) from
`signoff-14` and `release-06`, its own checks from `fast-checks-02`, and
release 3.1 (commit cf71d99, layout of c9f617d) from `signoff-16` and
`release-07`, its own checks from `fast31-checks-02`.
`doc/releases.rst` gives every figure with its run and source.
No release is signed off, although the sign-off command passed each one
(see the open items).

| Target | Limit | 1.0 | 1.1 | 2.0 | 2.1 | 3.0 | 3.1 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Setup, every mode, SS and FF, 5% OCV | slack >= 0 | +28.2 ps | +28.2 ps | +27.4 ps | +36.5 ps | +11.3 ps | +18.1 ps |
| Hold, every mode, SS and FF | slack >= 0 | +4.4 ps | +5.3 ps | +7.7 ps | +13.6 ps | +13.5 ps | +11.9 ps |
| clk_core insertion, SS / FF | <= 380 ps | 317.8 / 197.4 ps | 317.7 / 197.5 ps | 328.4 / 203.3 ps | 354.6 / 222.1 ps | 323.1 / 204.2 ps | 316.8 / 200.3 ps |
| Clock skew, SS / FF | <= 80 ps | 35.0 / 22.5 ps | 33.7 / 22.6 ps | 42.6 / 24.1 ps | 40.0 / 25.1 ps | 30.3 / 24.9 ps | 27.3 / 20.6 ps |
| Port registers about their mean, SS / FF | <= 30 ps | 8.2 / 3.8 ps | 7.9 / 3.7 ps | 7.9 / 5.1 ps | 24.9 / 13.3 ps | 13.1 / 10.3 ps | 8.4 / 5.5 ps |
| SLVT share of instances | <= 32% | 8.4% | 8.44% | 10.97% | 8.79% | 17.47% | 16.89% |
| Static IR drop, VDD / VSS | <= 2% | 1.26% / 1.79% | 1.26% / 1.79% | 0.97% / 0.73% | 0.70% / 0.57% | 0.79% / 0.74% | 0.84% / 0.80% |
| Cycles per reference / RX sample | <= 4 / <= 8 | 4 / 8 | 4 / 8 | 4 / 8 | 4 / 8 | 4 / 8 | 4 / 8 |
| Error to last tap update | <= 16 cycles | 9 edges | 9 edges | 9 edges | 9 edges | 9 edges | 9 edges |
| clk_core phase after A-to-B-to-A switches | >= 407 ps (3.0, 3.1: >= 339 ps) | **405 ps** (open) | **405 ps** (open) | **405 ps** (open) | **404 ps** (open) | **336 ps** (open) | **338 ps** (open) |
| Output valid after a switch | <= 64 cycles | 5 to 12 | 5 to 12 | 5 to 12 | 5 to 12 | 5 to 13 | 5 to 13 |
| Timing models against flat timing | within 5 ps | **5.3 ps** RX in hold, SS (open) | within 2.0 ps | within 2.6 ps | within 2.6 ps | within 2.2 ps | within 2.6 ps |
| Workload power, func_A | goal of 2.0 <= 103.6 mW, of 2.1 <= 55.0 mW, of 3.0 and 3.1 <= 63.0 mW | 98.65 mW | 98.68 mW | 98.23 mW | 45.62 mW | 56.76 mW | 56.69 mW |
| Die area | goal of 2.0 on <= 25,774.6 um2 | 32,218.2 um2 | as 1.0 (outline frozen) | 25,770.8 um2 | 25,770.8 um2 | 25,770.8 um2 | 25,770.8 um2 |
| Cell area, sign-off | goal of 2.1 <= 8,141.7 um2, of 3.0 and 3.1 <= 8,906 um2 | - | - | 8,141.7 um2 | 8,096.4 um2 | 8,395.8 um2 | 8,356.1 um2 |
| SRAM clock pins behind their own gate | 16 of 16 (2.1 on) | - | - | - | 16, at most 12.0 ps from the registers | 16, at most 8.8 ps | 16, at most 9.3 ps |
| Shift hold before the last repair at FF; buffers it adds | plan of 2.1 on: >= 12 ps; <= 100 | - | - | +2.9 ps; 960 | **-0.5 ps; 634** (open) | **+3.8 ps; 886** (open) | **-0.0 ps; 662** (open) |
| Instances with the SRAMs, routed | about 50,000 plus 16 SRAMs | 54,731 | 54,904 | 54,261 | 53,287 | 56,501 | 56,318 |
| DRC and LVS | no class beyond a stock block's | pass | pass | pass | pass | pass | pass |
| Sign-off command | SIGNOFF PASS | PASS (`signoff-06`, `release-01`) | PASS (`eco-03`, `release-02`) | PASS (`signoff-12`, `release-04`) | PASS (`signoff-13`, `release-05`) | PASS (`signoff-14`, `release-06`) | PASS (`signoff-16`, `release-07`) |

## Release 3.1

Releases 1.0 to 3.0 clear the `clk_core` end of the core access,
configuration and capture-start handshakes a few `clk_core` edges after
`core_rst_n` asserts, and their `pclk` end only at the third `pclk` edge.
After a request has ended OKAY, `STATUS` then reads `ABANDONED` for about
one `pclk` cycle, and a shadowed write in that cycle ends with PSLVERR.
Release 3.1 masks the three pending signals while the `pclk` end is in
reset, and its testbench patch adds `+test=reset_handshake`, which fails on
release 3.0 and on each mutant of the mend (`fast31/README.rst`). The
layout is new (run `fast31-03`), by the grade's flow, whose last shift hold
repair now keeps off the core's port paths, since func_A times them at
678.1 ps. The physical design document gives release 3.0's closure and
release 3.1's layout, and releases 1.0 to 3.0 still rebuild byte for byte.

## Open items

The first three stand in `signoff/pending` with their figures;
`doc/releases.rst` (section "Open items") gives the history of each.

- **Clock phase floor after a switch**, every release
  (`switch_sim_phase_floor`): 405 ps (404 ps on release 2.1) against
  407 ps, `clk_a`'s own phase, after three attempts on the clock path;
  336 ps on release 3.0 and 338 ps on release 3.1 against their own 339 ps.
- **Shift trees** of releases 2.1, 3.0 and 3.1 (`shift_hold_repair`):
  -0.5, +3.8 and -0.0 ps of shift hold before the last repair, which adds
  634, 886 and 662 hold buffers, against the plan's 12 ps and 100. In
  releases 2.1 and 3.0 most end at scan inputs of chains that pass between
  the two trees (`compact-lp-01`, `fast-02`); release 3.1's were not sorted.
- **Timing models, RX in hold at SS**, release 1.0 only
  (`compare_views_rx_in_hold`): 5.3 ps against a 5 ps tolerance.
- **Sign-off `rtl` check on a loaded machine**: its partner search has a
  fixed time that `patience` does not scale (`rtlcheck-01`).
- **Releases 1.0 to 3.0 keep the handshake reset defect** that release 3.1
  mends, since their sources stay as released.

Mutant 98 is equivalent (`make tll-load-proof`). SRAM timing, power and IR
drop are estimates from typical-only views. What is not checked here, and
the weaknesses found, are listed in `doc/releases.rst`.

## Building and testing

The project needs the machine's `signoff` command, which is the sign-off:
only a run that ends in **SIGNOFF PASS**, with the project's own checks
passing, signs a release off. It also needs the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` describes (their
versions and which tool runs each step), OpenROAD, Verilator, KLayout,
Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`.

The test command is `make ci`; with the grade's mutants it passed in 50 minutes on eight cores (`ci-02`), and with release 3.1's test in 46 minutes on six cores beside a sign-off (`ci-03`).

| Command | What it does |
| --- | --- |
| `make ci` | the test command: the sign-off's function checks on releases 1.0 and 1.1, the flow through placement with equivalence, early sign-off and own checks, release 2.0 through placement, release 3.0's testbench at its period with its width negative, lockstep bench and release 2.1's enable mutants, and release 3.1's handshake reset test |
| `make final` | release 1.0: synthesis to routed DEF, GDS, netlist and SPEF in `build/flow/final/` |
| `make signoff` | `make final`, then the whole sign-off and the project's own checks |
| `make views` | the hand-off views from the routed database: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, the SDC of each mode |
| `make clock_report`, `make clock_gate_report` | insertion, skew and port-register spread; setup and hold of every clock gate's enable; func_A and func_B at SS and FF |
| `make unit_picture`, `make fast-unit-picture`, `make pin_table` (each with `RUN_NAME=run`) | the pictures by unit of releases 1.0 and 3.0 and the integration notes' pin order, from the routed DEF |
| `make eco`, `make eco-signoff` | release 1.1 into `build/eco/flow/final/`, then its views, the sign-off of `signoff/im2c_eco.toml` and `make eco-checks` |
| `make eco-checks`, `make eco-views` | the project's own checks of the ECO layout, each with its negative; its hand-off views into `build/eco/flow/views/` |
| `make eco-mutants`, `make eco-frozen`, `make eco-frozen-check` | the bench on each mutant in `tests/eco_mutants/`; the `[frozen]` table of the ECO's sign-off, and its comparison with the committed one |
| `make compact`, `make compact-signoff` | release 2.0 into `build/compact/final/`, then its views, the sign-off of `signoff/im2c_compact.toml` and `make compact-checks` |
| `make compact-checks`, `make compact-views`, `make compact-drop` | the own checks on release 2.0's layout, with its outline, regions and pin coordinates; its views into `build/compact/views/`; the drop estimate on its placed database |
| `make compact-lp`, `make compact-lp-signoff` | release 2.1 into `build/compact_lp/final/`, then its views, the sign-off of `signoff/im2c_compact_lp.toml` and `make compact-lp-checks` |
| `make compact-lp-checks`, `make compact-lp-views`, `make compact-lp-source-checks` | the own checks on release 2.1's layout, with every pin against release 2.0's table and the SRAM gate items; its views into `build/compact_lp/views/`; the X check, NLMS latency, lockstep bench and enable mutants on its patched sources |
| `make fast`, `make fast-signoff` | release 3.0 into `build/fast/final/`, then its views, the sign-off of `signoff/im2c_fast.toml` and `make fast-checks` |
| `make fast-checks`, `make fast-views`, `make fast-source-checks` | the own checks on the grade's layout at its period (`fast/own_checks.mk`); its views into `build/fast/views/`; its testbench at 678.1 ps, lockstep bench and mutants |
| `make fast-clock-report`, `make fast-sync-resolution`, `make fast-sdc-unchanged` | the grade's tree (`FAST_CLOCK_STAGE`), the synchronizers' resolution time, and the constraints of releases 1.0 to 2.1 against those before the period setting |
| `make fast31`, `make fast31-signoff`, `make fast31-checks` | release 3.1 into `build/fast31/final/`, its sign-off (`signoff/im2c_fast31.toml`) and own checks; every `fast-` target runs on release 3.1 as `fast31-` |
| `make fast31-reset-test` | the handshake reset test on release 3.1 (must pass), on release 3.0 and on each mutant in `tests/fast31_mutants/` (must fail) |

`build/` may be a link to a cache folder. Each stage restarts only when the
content of its inputs changes.

## Where the rest is

| Folder | Contents |
| --- | --- |
| `doc/` | the specification (`specification.rst`, with `front_end.rst` and `canceller.rst`), `interface.rst` (ports, registers, requests that meet), `physical.rst`, `integration.rst` (DFE-facing pin order), `design_review.rst`, `checks.rst`, and `releases.rst` (each release's commit, runs, targets and open items) |
| `rtl/` | SystemVerilog, one module per file; `rtl/im2c.sv` is the top |
| `model/` | bit-exact reference model in Python (`python3 -m model.im2c_model --selftest`) |
| `tb/`, `tests/cases/` | the top-level testbench, the X check bench, the project's own macro and clock-cell models, and vectors generated by `scripts/make_cases.py` |
| `constraints/` | SDC by mode (`im2c_func_A.sdc`, `im2c_func_B.sdc`, `im2c_shift.sdc`) and the flow's constraints |
| `flow/` | floorplan, SRAM and pin placement, power grid, scan, placement, clock tree, routing and final stages (OpenROAD Tcl) |
| `tools/` | the layer that names the synthesis, layout, simulation and equivalence tools; `tools/README.rst` gives their versions and steps |
| `eco/` | release 1.1: the RTL and testbench patches, the ECO stage's Tcl and make files, and its own checks (`eco/README.rst`); `tests/eco_mutants/` holds the mutants of the new logic |
| `compact/` | release 2.0: the make files of its layout and own checks; its flow settings are in `flow/compact.tcl` |
| `compact_lp/` | release 2.1: its RTL patch with its notes (`compact_lp/README.rst`) and the make files of its sources, layout and checks; settings in `flow/compact_lp.tcl`; `tests/compact_lp*/` hold its lockstep bench and mutants |
| `fast/` | release 3.0: the testbench patch with its notes (`fast/README.rst`) and the make files of its sources, layout and checks; settings in `flow/fast.tcl`, constraints in `constraints/im2c_fast*.sdc` |
| `fast31/` | release 3.1: the RTL and testbench patches with their notes (`fast31/README.rst`), its design file and make file; settings in `flow/fast31.tcl`, mutants in `tests/fast31_mutants/` |
| `signoff/` | the sign-off configurations of releases 1.0 (`im2c.toml`), 1.1 (`im2c_eco.toml`, with its generated `[frozen]` table), 2.0 (`im2c_compact.toml`), 2.1 (`im2c_compact_lp.toml`), 3.0 (`im2c_fast.toml`) and 3.1 (`im2c_fast31.toml`), the locked limits and the pending list |
| `scripts/` | the project's own checks and generators |
| `runs/` | the table of runs and a record of each run that decided something |
