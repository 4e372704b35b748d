# im2c: receive IM2 canceller

`im2c` removes the second-order intermodulation product that the transmitter
leaks into one receive chain of an 8T8R FDD transceiver. The TX reference is
delayed, squared to its envelope, shifted to the receive offset, decimated,
aligned to a fraction of a sample, and fed to a complex NLMS filter whose
estimate is subtracted from the RX stream. The chip carries eight copies. The
block is one flat hardened level on ASAP7: about 54,700 instances and 16 SRAMs
on a 211.6 x 152.3 um die, closed in func_A (clk_core at 1228.8 MHz), func_B
(983.04 MHz) and scan shift on one layout. Release 1.1 is an ECO on that
layout: a firmware clear of the overrun counts, and each port buffer beside
its pin. The derivative 2.0 (`im2c_compact`) lays release 1.1 out anew on a
189.8 x 135.8 um die (see Release).

![floorplan coloured by unit](doc/im2c_units.png)

Floorplan of run `final-07`. Placed cells are coloured by unit (delay line,
front end, canceller, capture, APB and crossings, clock switch, clock tree).
The delay-line and capture SRAMs are outlined boxes, and the pin groups are
ticks along the edges. Cells whose names carry no unit take the unit of most
of their neighbours on short signal nets; 703 could not be traced and are
grey. The clock switch is framed because its cells are too small to see.

## Release 1.0: targets and results

Figures come from `make signoff THREADS=8 SIGNOFF_FLAGS=--record` in a fresh
clone of commit 2e5ef36 with an empty build folder (sign-off run
`signoff-06`), which rebuilt the layout of run `final-07` exactly. The
sign-off command gave **SIGNOFF PASS**: 28 checks passed and five had
nothing to judge. The release run in the same checkout (`release-01`) also gave SIGNOFF PASS
(29 passed). Every own check passed except two, so the block is **not
signed off**: the netlist simulation of clock switches misses the 407 ps
phase floor (405 ps), and the timing models read RX in hold at SS 5.3 ps
better than flat timing, against a 5 ps tolerance (see the open items).

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Setup, every mode, SS and FF, extracted, 5% OCV | slack >= 0 | +28.2 ps worst (func_A, SS); func_B +231.7 ps, shift +366.2 ps | sign-off `slack` |
| Hold, every mode, SS and FF | slack >= 0 (8 ps uncertainty in) | +4.4 ps worst (shift, FF); func_A and func_B +13.8 ps at FF | sign-off `slack` |
| clk_core insertion, pin through the switch to every flop and SRAM | <= 380 ps | 317.8 ps func_A, 316.7 ps func_B (SS); 197.4 and 196.7 ps (FF) | `make clock_report` |
| Clock skew | <= 80 ps | 35.0 ps (SS), 22.5 ps (FF), both modes | `make clock_report` |
| Port registers about their own mean | <= 30 ps | 8.2 ps (SS), 3.8 ps (FF) | `make clock_report` |
| SLVT share of instances | <= 32% | 8.4% routed; 7.14% placed (all 552 clock-path cells SLVT) | final report, `make check-slvt` |
| Static IR drop per rail, fed under the assumed M8 straps | <= 2% | 1.26% VDD (8.0 mV), 1.79% VSS (11.3 mV) | sign-off `ir` |
| Clock gating throughout | every bank that loads in at most half the cycles | 6,109 of 8,289 register bits behind 539 gates (73.7%); 541 gates with the switch, every enable timed | synthesis report, `make clock_gate_report`, run `gating-01` |
| Cycles per reference sample | <= 4 | 4 | sign-off `bench`, workload run |
| Cycles per RX sample | <= 8 | 8 | sign-off `bench`, workload run |
| RX in to RX out | <= 4 cycles | 2 edges | sign-off `bench`, workload run |
| Error to last tap update | <= 16 cycles | 9 edges, largest over 99,932 weight writes in the 11 bench runs; assertions hold every run to 16 | `make nlms-latency` |
| clk_core phase after A-to-B-to-A switches | >= 407 ps | **405 ps**: high at a register clock pin (SS), low at the switch output and a register pin (FF); 401 ps in whole ps over all 7,719 pins (open) | `make switch_sim`, `make clock_stages` |
| Output valid after a switch | <= 64 cycles | 5 to 12 cycles after the CLK_SEL write | `make switch_sim` |
| Workload power, func_A | none | 98.65 mW (80.60 mW of it the SRAM estimate) | sign-off `power` |
| Starting utilization | 53% | 53.0% at the floorplan, 54.9% routed | floorplan and final reports |
| Outline | about 1.4:1 | core 207.252 x 147.96 um (1.40:1), die 211.572 x 152.28 um | frozen at RTL freeze |
| Instances | about 50,000 plus 16 SRAMs | 54,731 with the SRAMs, routed | final report |
| DRC and LVS | no class beyond a stock block's | pass (27,962 markers in the 14 rules that stock blocks also break, not judged) | sign-off `drc`, `lvs` |

What is closed: setup and hold in all three modes at SS and FF, insertion,
skew, port-register spread, SLVT share, IR drop, throughput, the RX and NLMS
latencies, output valid after a switch, DRC, LVS, equivalence, the scan
chains, the X check and the hand-off views. What is open is the phase floor
below.

## Release 1.1: targets and results

Release 1.1 is release 1.0 with an ECO on its routed database: a firmware
clear of the `OVERRUN` counts and every signal port's buffer beside its
pin (`eco/README.rst`, `runs/eco-01.rst`). Its figures come from a fresh
clone of commit 85374f8 with an empty build folder, which ran `make signoff`
(release 1.0, run `signoff-08`), then `make eco-signoff THREADS=8
SIGNOFF_FLAGS=--record` (run `eco-03`) and `signoff run
signoff/im2c_eco.toml --release` (run `release-02`). The ECO layout was the
same, file for file, as that of run `eco-02`, whose own checks give the
figures marked so.

The sign-off command gave **SIGNOFF PASS** on `signoff/im2c_eco.toml`
with `--record` (29 passed, `frozen` and the ECO's goals among them;
`runs/signoff.csv` came out as committed) and again with `--release`
(`release-02`: 30 passed, the record among them). The project's own checks of the ECO layout all passed
except two, so release 1.1 is **not signed off** either: the switch
simulation stays at the pending 405 ps phase, and the negative of the new
proof of the routed netlist against the RTL fails, since the checker ends
with no answer and names no suspect on its mutant (see the open items). The
models' RX in hold, open in release 1.0, passes.

![routed layout of release 1.1](doc/im2c_eco_routed.png)

The routed layout of release 1.1 (run `eco-03`), as the ECO stage draws it
from its DEF with `flow/picture.tcl`: the eight capture SRAMs (256x64) in
the north row, the eight delay-line SRAMs (256x32) in the block below it at
the west, and the pins on all four edges.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Setup, every mode, SS and FF, extracted, 5% OCV | slack >= 0 | +28.2 ps worst (func_A, SS); func_B +209.1 ps, shift +366.2 ps (`release-02`) | sign-off `slack` |
| Hold, every mode, SS and FF | slack >= 0 (8 ps uncertainty in) | +5.3 ps worst (shift, FF); func_A and func_B +13.8 ps at FF (`release-02`) | sign-off `slack` |
| clk_core insertion, pin through the switch to every flop and SRAM | <= 380 ps | 317.7 ps func_A, 316.6 ps func_B (SS); 197.5 and 196.7 ps (FF) | `make eco-checks`, run `eco-02` |
| Clock skew | <= 80 ps | 33.7 ps (SS), 22.6 ps (FF), both modes | `make eco-checks`, run `eco-02` |
| Port registers about their own mean | <= 30 ps | 7.9 ps (SS), 3.7 ps (FF) | `make eco-checks`, run `eco-02` |
| SLVT share of instances | <= 32% | 8.44% (4,633 of 54,904), all 859 clock-path cells SLVT | `make eco-checks`, run `eco-02` |
| Static IR drop per rail, fed under the assumed M8 straps | <= 2% | 1.26% (8.0 mV) VDD, 1.79% (11.3 mV) VSS (`release-02`) | sign-off `ir` |
| Clock gating throughout | every bank that loads in at most half the cycles | 6,110 bits behind 539 gates; the one new gated bit joins a released gate; the four ungated new bits are single bits or stay with their ungated released banks (`eco/README.rst`) | synthesis of the patched copy, `make eco-checks` (541 gates, every enable timed) |
| Cycles per reference sample, per RX sample; RX in to RX out | <= 4, <= 8; <= 4 cycles | 4, 8; 2 edges | sign-off `bench` (12 runs) |
| Error to last tap update | <= 16 cycles | 9 edges over the 12 bench runs | `make eco-checks`, run `eco-02` |
| clk_core phase after A-to-B-to-A switches | >= 407 ps | **405 ps** (low at the switch output and a register pin, FF); 401 ps in whole ps over all 7,722 sinks (open, as in release 1.0) | `make eco-checks`, run `eco-02` |
| Output valid after a switch | <= 64 cycles | 5 to 12 cycles after the CLK_SEL write | `make eco-checks`, run `eco-02` |
| Timing models against flat timing | within 5 ps | every judged group within 2.0 ps; RX in hold -1.2 ps (SS), -1.5 ps (FF) | `make eco-checks`, runs `eco-02`, `eco-03` |
| Workload power, func_A | none | 98.68 mW (80.60 mW of it the SRAM estimate) (`release-02`) | sign-off `power` |
| ECO size (goals of `signoff/im2c_eco.toml`) | added <= 800, removed <= 600, resized <= 400, moved <= 400 cells; rerouted <= 3,000 nets | 358 added, 185 removed, 65 resized, 160 moved; 1,253 nets rerouted (`release-02`) | sign-off `goals` |
| Frozen: ports, pins, pin order, outline, placement and clock tree of release 1.0 | every change listed | pass; the pin order table is unchanged | sign-off `frozen`, `make eco-pin-table` |
| Equivalence with the patched RTL | proved | routed netlist against the patched RTL, and through the patched synthesis | sign-off `equiv`, `rtl`; `make eco-checks` |
| Instances | about 50,000 plus 16 SRAMs | 54,904 with the SRAMs, routed, 55.0% utilization | ECO report |
| DRC and LVS | no class beyond a stock block's | pass | sign-off `drc`, `lvs` |

## Derivative 2.0 (`im2c_compact`): targets and results

Release 2.0 is release 1.1's function laid out anew in 80% of release 1.0's
die (the physical design document, section "Derivative 2.0"). Its figures
come from a fresh clone of commit b832070 with an empty build folder, which
rebuilt the layout of run `compact-03` byte for byte and ran `make
compact-signoff THREADS=8 SIGNOFF_FLAGS=--record` (sign-off run
`signoff-12`) and then `signoff run signoff/im2c_compact.toml --release`
(`release-04`, passed at the second attempt), unless a row names another
run (`runs/release-04.rst`).
The sign-off command gave **SIGNOFF PASS** on `signoff/im2c_compact.toml`
(28 passed, recorded; `runs/signoff.csv` came out unchanged). Every own
check passed except the switch simulation on the phase floor, so the
derivative is **not signed off**.

![routed layout of the derivative](doc/im2c_compact_routed.png)

The routed derivative (run `compact-03`), drawn by `flow/picture.tcl` and
reduced to 32 colours by `make doc-pictures`: the capture SRAMs (256x64) in
the north row under the north strip, the delay-line SRAMs (256x32) in one
row below it at the west, and the pins on all four edges.

| Target | Limit | Derivative (`compact-03`) | Release 1.0 |
| --- | --- | --- | --- |
| Die area | <= 25,774.6 um2 (goal) | 25,770.8 um2 (189.756 x 135.81 um) | 32,218.2 um2 |
| Utilization, cells, taps and SRAMs over the core | result | 65.8% placed, 68.5% routed | 53.0% placed, 54.9% routed |
| Setup, every mode, SS and FF | slack >= 0 | +27.4 ps (func_A, SS) | +28.2 ps |
| Hold, every mode, SS and FF | slack >= 0 | +7.7 ps (shift, FF); +14.0 ps func_A and func_B at FF | +4.4 ps |
| clk_core insertion | <= 380 ps | 328.4 ps func_A, 327.9 ps func_B (SS); 203.3 and 202.5 ps (FF), `make compact-clock-report` | 317.8 ps |
| Clock skew | <= 80 ps | 42.6 ps (SS), 24.1 ps (FF) | 35.0 ps |
| Static IR drop per rail | <= 2% | 0.97% (6.1 mV) VDD, 0.73% (4.6 mV) VSS | 1.26%, 1.79% (release 1.1) |
| Power, func_A workload | <= 103.6 mW (goal) | 98.23 mW | 98.68 mW (release 1.1) |
| SLVT share of instances | <= 32% | 10.97% | 8.4% |
| Instances | about 50,000 | 54,261 (54,245 cells, 16 SRAMs) | 54,731 |
| West and east pins | release 1.0's coordinates | equal (`make compact-pin-coordinates`) | - |
| Port registers about their own mean | <= 30 ps | 7.9 ps (SS), 5.1 ps (FF) | 8.2 ps, 3.8 ps |
| Timing models against flat timing | within 5 ps | every judged group within 2.6 ps | RX in hold 5.3 ps at SS (pending) |
| Error to last tap update | <= 16 cycles | 9 edges over the 12 bench runs | 9 edges |
| Output valid after a switch | <= 64 cycles | 5 to 12 cycles after the CLK_SEL write | 5 to 12 cycles |
| Clock phase after a switch | >= 407 ps | **405 ps** low at the switch output and a register pin at FF, 406 ps high at a register pin at SS; 402 ps in whole ps over all 7,722 sinks (pending) | 405 ps (pending) |
| Equivalence with the patched RTL | proved | routed netlist proved (49 s); its negative names the changed gate | - |

## Open items

- **Clock phase floor after a switch, every release** (`signoff/pending`, `switch_sim_phase_floor`).
  The floor equals `clk_a`'s own 407 ps phase, so it holds only where the
  clock path passes both edges in exactly the same time. Three layout runs
  went after the difference (`runs/clock-01.rst` to `clock-03.rst`): a
  switch of mirrored NAND2 stages, a tree of inverters (not kept) and a trim
  stage at the root of the buffer tree. The best, `clock-03`, is kept. On
  `final-07` the switch output has 407 ps high and low at SS, and the
  shortest phase is 405 ps (high at a register clock pin at SS, low at the
  switch output and a register pin at FF); over all 7,719 flop and SRAM pins
  the shortest is 401 ps in whole ps (`make clock_stages`), from 391 ps in
  `final-06`. What is left is the spread of the gated tree's edge difference
  from pin to pin (-4.9 to +1.2 ps at SS, -1.0 to +2.3 ps at FF), a residue
  that differs between the corners, and the simulation's rounding of every
  delay to 1 ps. No phase in a switch window was shorter than the steady
  ones. Release 1.1 gives the same picture (run `eco-02`): 405 ps low at
  the switch output and a register pin at FF, 406 ps high at a register
  pin at SS, and 401 ps in whole ps over the 7,722 sinks.
- **Timing models, RX in hold at SS, release 1.0 only** (`signoff/pending`, `compare_views_rx_in_hold`).
  `make compare-views` on `final-07` (`runs/views-02.rst`) finds every judged
  port group within 1.9 ps of flat timing, except RX in hold at SS, which the
  models read 5.3 ps (func_A, func_B) and 5.5 ps (shift) better than the
  routed block, against 5 ps. A Liberty pin is a lumped capacitance, and the
  routed net from `rx_in_i[1]` to its first buffer has 17 ps of wire. The
  integration notes ask the chip for 6 ps of extra hold margin on `rx_in_*`
  at SS. The flat reference is the layout tool's timer, since OpenROAD's
  passes no edge through a clock gate held enabled; OpenROAD's port slacks
  can read 4 to 8 ps lower, and which timer is right was not settled.
  Release 1.1 places each port buffer beside its pin, and its models come
  within 2.0 ps of flat timing in every judged group, RX in hold within
  1.5 ps (`make eco-views-checks`, run `eco-02`).
- **Release 1.1: the negative of the routed netlist's proof against the RTL
  (fixed after the release).** In runs `eco-02` and `eco-03` the checker
  ended with no answer on the mutant (exit 2 after 994 and 1,109 s) and
  named no suspect, since it read the routed scan flops (SDFH) in the
  opposite polarity to the synthesis flops that it pairs them by name with.
  The routed netlist is now written for both the proof and its negative with
  each SDFH as a plain flop behind a multiplexer of the same function; the
  negative then names the changed gate on release 1.1's routed netlist
  (995 s) and on the derivative's (1,082 s), and the proof still passes
  (`runs/equiv-01.rst`, `tools/README.rst`). The checker still finds no
  trace to the mutant, so the negative passes on the diagnosis alone.
  In a fresh clone of b832070, release 1.1's `make eco-checks` ran whole
  with the fix and passed every check except the switch simulation (405
  ps); its routed negative named `_066243_` after 982 s
  (`runs/release-04.rst`).
- **Derivative 2.0 (`im2c_compact`) is not signed off.** In a fresh clone
  of b832070 the sign-off command passed (`signoff-12`, `release-04`), and
  `make compact-checks` passed every own check except the switch
  simulation: 406 ps high at a register pin at SS and 405 ps low at the
  switch output and a register pin at FF, under the 407 ps floor, as in
  releases 1.0 and 1.1. Over all 7,722 sinks the edge difference spreads
  from -3.9 to +1.4 ps at SS and from -1.3 to +2.8 ps at FF
  (`runs/release-04.rst`). The sign-off command's `rtl` check failed once
  and passed once on the same inputs (64 registers of
  `u_nlms.u_step.square_first` unpaired after a second reading of the RTL
  that only the failed attempt made); the cause was not found. The trim was resized on the first compact tree
  (`runs/compact-02.rst`), and no further attempt on the floor was made.
  The `route_eco` stage added 960 hold buffers for 53 shift endpoints,
  which a shift-aware balance of the core and APB trees might avoid; it
  was not tried.
- **Mutant 98 is equivalent** (numbered 100 in the sign-off's draw since the
  gated RTL; it still counts as a survivor of the mutation check, within its
  bars): `cfg_load` stuck at 1 in the timing loop's delay
  load. `make tll-load-proof` proves the mutated timing loop equal to the
  original at `tll_delay`, by induction with a model of the shadows and the
  strobe spacing, and `make tll-load-proof-negative` shows two mutants of the
  same load that differ. The equivalence check gave no answer on it, and the
  whole design was not proved. See `doc/checks.rst`.
- **Estimates.** The SRAM views are typical only, so timing paths through the
  SRAMs, power and IR drop rest on those views and on the specification's
  2.0 and 1.2 mW per macro. The SRAMs have no GDS in the kit and are black
  boxes in DRC and LVS.
- **Not checked here.** Flat timing across a hierarchy does not apply, since
  the block is one level. The Liberty models of `make views` hold only the
  port arcs (see the integration notes for what the chip must add). The
  equivalence check holds `scan_en` at 0, so scan shift is left to the scan
  shift simulation.
- **Weaknesses found.** On the gated netlist the equivalence check against
  the RTL finds no trace to a planted difference and ends with no answer,
  although it names the changed gate; a real fault would still fail
  `make equiv`, which passes only on a proof (see `tools/README.rst`). The
  asynchronous clear of `rx_out_valid` by `core_rst_n` (570 ps at SS in
  release 1.0, run `views-02`; 655.5 ps in release 1.1, run `eco-02`) is
  left out by the flow's timer and by the timing models, so the chip must
  reset the channel filter with the block (integration notes). Of the
  register banks that load in at most half of the cycles, the pclk banks
  (480 bits), the overrun counts, the Farrow's `factor` and `frame_update`
  stay ungated (`runs/gating-01.rst`). The timing-driven placer puts the APB
  registers and the clock switch nearer the middle of the die than the plan
  (`doc/physical.rst`).

RTL and outline are frozen at commit 13ab339 (die 211.572 x 152.28 um, core
207.252 x 147.96 um, 53% at the floorplan). RTL changes followed: commit
96a2d8e, because the timing loop applied the next frame's `TLL_HOLD` at
8-cycle RX spacing, against the canceller specification; and, for the
closure review of the gating coverage and of the phase floor, the mirrored
clock switch (a9d8165), the data reset and the gated data banks (9c69801)
and the NLMS latency assertions (38549f2).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | the specification (`specification.rst`, with `front_end.rst` and `canceller.rst`), `interface.rst` (ports, registers, requests that meet), `physical.rst`, `integration.rst` (DFE-facing pin order), `design_review.rst`, `checks.rst` |
| `rtl/` | SystemVerilog, one module per file; `rtl/im2c.sv` is the top |
| `model/` | bit-exact reference model in Python (`python3 -m model.im2c_model --selftest`) |
| `tb/`, `tests/cases/` | the top-level testbench, the X check bench, the project's own macro and clock-cell models, and vectors generated by `scripts/make_cases.py` |
| `constraints/` | SDC by mode (`im2c_func_A.sdc`, `im2c_func_B.sdc`, `im2c_shift.sdc`) and the flow's constraints |
| `flow/` | floorplan, SRAM and pin placement, power grid, scan, placement, clock tree, routing and final stages (OpenROAD Tcl) |
| `tools/` | the layer that names the synthesis, layout, simulation and equivalence tools; `tools/README.rst` gives their versions and steps |
| `eco/` | release 1.1: the RTL and testbench patches, the ECO stage's Tcl and make files, and the own checks of the ECO layout (`eco/README.rst`); `tests/eco_mutants/` holds the mutants of the new logic |
| `compact/` | release 2.0: the make files of the derivative's layout and of its own checks; its flow settings are in `flow/compact.tcl` |
| `signoff/` | the sign-off configurations of release 1.0 (`im2c.toml`), release 1.1 (`im2c_eco.toml`, with its generated `[frozen]` table) and release 2.0 (`im2c_compact.toml`), the locked limits and the pending list |
| `scripts/` | the project's own checks and generators |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names, OpenROAD, Verilator, KLayout, Python 3 with NumPy, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: the sign-off's lock, design, bench and mutant checks, its lock, design and bench checks on the patched sources of release 1.1, the flow through placement, equivalence of its netlist with the RTL, the early sign-off on the placed database, the project's own checks, and the derivative through placement with its floorplan and SLVT checks and early sign-off |
| `make final` | synthesis to routed DEF, GDS, netlist and SPEF in `build/flow/final/` |
| `make signoff` | `make final`, then the whole sign-off and the project's own checks |
| `make clock_report` | insertion delay, skew and port-register spread in func_A and func_B at SS and FF |
| `make clock_gate_report` | setup and hold of every clock gate's enable in func_A and func_B at SS and FF |
| `make views` | the hand-off views from the routed database: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, the SDC of each mode |
| `make unit_picture RUN_NAME=run` | the floorplan picture above, from the routed DEF |
| `make pin_table RUN_NAME=run` | the pin order table of the integration notes, from the routed DEF |
| `make eco` | release 1.1: the patches of `eco/` applied to a copy of the sources, synthesized, and made as an ECO on the routed database of `make final`, into `build/eco/flow/final/` |
| `make eco-signoff` | `make eco`, its hand-off views, the sign-off of `signoff/im2c_eco.toml` and `make eco-checks` |
| `make compact` | the derivative 2.0 from release 1.1's patched sources, with `flow/compact.tcl`, into `build/compact/final/` |
| `make compact-drop` | the drop estimate on the derivative's placed database |
| `make compact-signoff` | `make compact`, its hand-off views, the sign-off of `signoff/im2c_compact.toml` and `make compact-checks` |
| `make compact-checks` | the project's own checks of release 1.1 on the derivative's layout, with its outline and regions in the floorplan check and the pin coordinates against release 1.0's, each with its negative |
| `make compact-views` | the hand-off views of the derivative, into `build/compact/views/` |
| `make eco-checks` | the project's own checks on the ECO layout and the patched sources: clock and clock-gate reports, X check, floorplan and scan check, SLVT, scan shift at the new chain lengths, NLMS latency, LEF pins, timing models, switch simulation, equivalence with the patched RTL, pin order, each with its negative |
| `make eco-views` | the hand-off views of release 1.1, into `build/eco/flow/views/` |
| `make eco-mutants` | the bench of release 1.1 on each mutant of the new logic in `tests/eco_mutants/` |
| `make eco-frozen` | the `[frozen]` table of the ECO's sign-off, from the ECO's cell lists (`make eco-frozen-check` compares it with the committed one) |

`build/` may be a link to a cache folder. Each stage restarts only when the
content of its inputs changes.

## Release

Release 1.0 is commit 2e5ef36. A fresh clone of it with an empty build
folder ran `make signoff THREADS=8 SIGNOFF_FLAGS=--record` (`signoff-06`)
and then `signoff run signoff/im2c.toml --release` (`release-01`); both gave
SIGNOFF PASS, and `runs/signoff.csv` came out unchanged. The release is not
signed off, because `make signoff` exited 1 on the two open items above
(`runs/signoff-06.rst`). Later commits change the records, the documents
and the model comparison of `views-02` (`tools/views.mk`,
`scripts/compare_views.tcl`), none of which the layout or the sign-off reads.

Release 1.1 is commit 85374f8: the overrun clear and the port buffers
beside their pins, as an ECO on the routed database of release 1.0. `make
eco` builds it from the patches in `eco/` into `build/eco/flow/final`, `make
eco-views` writes its hand-off views into `build/eco/flow/views`, and `make
eco-signoff` runs `signoff/im2c_eco.toml` and the project's own checks on
it. The integration notes (section "Release 1.1") give what the chip sees
change. A fresh clone of 85374f8 with an empty build folder ran, one after
the other, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` (`signoff-08`),
`make eco-signoff THREADS=8 SIGNOFF_FLAGS=--record` (`eco-03`) and `signoff
run signoff/im2c_eco.toml --release -j 8` (`release-02`), all recorded in
`runs/eco-01.rst`. The sign-off command passed all three (`release-02`:
`SIGNOFF PASS im2c_eco: 30 passed`), and `runs/signoff.csv` came out
unchanged. Release 1.1 is not signed off, for the two own checks named
above.

Release 2.0 is commit b832070: the derivative `im2c_compact`, built by `make
compact` from release 1.1's patched sources into `build/compact` with the
settings of `flow/compact.tcl`. `make compact-signoff` runs
`signoff/im2c_compact.toml` and `make compact-checks` on it, and `make
compact-views` writes its hand-off views. The integration notes (section
"Release 2.0") give what the chip sees change. A fresh clone of b832070 with
an empty build folder ran `make compact-signoff THREADS=8
SIGNOFF_FLAGS=--record` (`signoff-12`) and then `signoff run
signoff/im2c_compact.toml --release` (`release-04`). The sign-off command
passed the first with `runs/signoff.csv` unchanged. The first `--release`
attempt, which shared the machine with other runs, failed the `rtl` check
alone, and the same
command passed when run again (29 passed, the record among them); both
attempts are in `runs/release-04.rst`. Release 2.0
is not signed off, since the switch simulation misses the phase floor.
Later commits change CI, the self-test of the floorplan check, the records
and the documents, none of which the layout or the sign-off reads.

Release 1.0 is still built and checked by `make signoff` from the same
checkout. The released `rtl/`, `tb/` and `constraints/` are never edited,
and the ECO works on copies in `build/eco`. The layout scripts in `flow/`
take the derivative's settings as variables whose defaults are release
1.0's. In a second fresh clone of b832070, `make signoff THREADS=8
SIGNOFF_FLAGS=--record` (`signoff-11`) and `make eco` gave release 1.0's and
1.1's DEFs byte for byte (sha256 1beb2376... and 7c94d6...), SIGNOFF PASS
with release 1.0's figures, and the same two open items.
