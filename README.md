# im2c: receive IM2 canceller

`im2c` removes the second-order intermodulation product that the transmitter
leaks into one receive chain of an 8T8R FDD transceiver. The TX reference is
delayed, squared to its envelope, shifted to the receive offset, decimated,
aligned to a fraction of a sample, and fed to a complex NLMS filter whose
estimate is subtracted from the RX stream. The chip carries eight copies. The
block is one flat hardened level on ASAP7: about 55,000 instances and 16 SRAMs
on a 211.6 x 152.3 um die, closed in func_A (clk_core at 1228.8 MHz), func_B
(983.04 MHz) and scan shift on one layout.

![floorplan coloured by unit](doc/im2c_units.png)

Floorplan of run `final-06`. Placed cells are coloured by unit (delay line,
front end, canceller, capture, APB and crossings, clock switch, clock tree).
The delay-line and capture SRAMs are outlined boxes, and the pin groups are
ticks along the edges. Cells whose names carry no unit take the unit of most
of their neighbours on short signal nets; 567 could not be traced and are
grey. The clock switch is framed because its cells are too small to see.

## Targets and results

Figures come from run `final-06` (the flow at commit 9291fbd, `NLMS_TAPS` =
8, RTL of commit 96a2d8e) and from the sign-off run `signoff-03` on that
layout, started at commit 8760428. The picture is of `final-06`.
The sign-off command gave **SIGNOFF PASS** on this layout: 28 checks
passed and five had nothing to judge. The project's own netlist simulation of
clock switches still misses the 407 ps phase floor (see the open items), so
the block is **not signed off**: that needs the command's pass and every own
check.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Setup, every mode, SS and FF, extracted, 5% OCV | slack >= 0 | +34.0 ps worst (func_A, SS); func_B +237.5 ps, shift +405.5 ps | sign-off `slack`, signoff-03 |
| Hold, every mode, SS and FF | slack >= 0 (8 ps uncertainty in) | +10.7 ps worst (shift, FF); func_A and func_B +13.9 ps at FF | sign-off `slack`, signoff-03 |
| clk_core insertion, pin through the switch to every flop and SRAM | <= 380 ps | 281.5 ps func_A, 281.3 ps func_B (SS); 177.0 and 176.5 ps (FF) | `make clock_report`, final-06 |
| Clock skew | <= 80 ps | 38.9 ps (SS), 27.1 ps (FF), both modes | `make clock_report`, final-06 |
| Port registers about their own mean | <= 30 ps | 7.3 ps (SS), 5.7 ps (FF) | `make clock_report`, final-06 |
| SLVT share of instances | <= 32% | 8.1% (all 199 clock-path cells SLVT) | final report and `make check-slvt`, final-06 |
| Static IR drop per rail, fed under the assumed M8 straps | <= 2% | 1.63% VDD (10.3 mV), 1.49% VSS | sign-off `ir`, signoff-03 |
| Cycles per reference sample | <= 4 | 4 | sign-off `bench`, workload run |
| Cycles per RX sample | <= 8 | 8 | sign-off `bench`, workload run |
| RX in to RX out | <= 4 cycles | 2 edges | sign-off `bench`, workload run |
| Error to last tap update | <= 16 cycles | 9 edges, largest over 99,932 weight writes in the 11 bench runs; assertions hold every run to 16 | `make nlms-latency` (see `doc/checks.rst`) |
| clk_core phase after A-to-B-to-A switches | >= 407 ps | **404 ps** high at the switch output and 407 ps at the `rx_out_valid` flop (SS); 406 and 405 ps low (FF); 403 ps over all flop and SRAM pins (open) | `make switch_sim` and `make clock_stages`, clock-03 |
| Output valid after a switch | <= 64 cycles | 5 to 12 cycles after the CLK_SEL write | `make switch_sim`, final-06 |
| Starting utilization | 53% | 52.7% at the floorplan, 54.4% routed | floorplan and final reports, final-06 |
| Outline | about 1.4:1 | core 207.252 x 147.96 um (1.40:1), die 211.572 x 152.28 um | frozen at RTL freeze |
| Instances | about 50,000 plus 16 SRAMs | 53,455 with the SRAMs, routed | final report, final-06 |
| DRC and LVS | no class beyond a stock block's | pass (27,783 markers in the 15 rules that stock blocks also break, not judged) | sign-off `drc`, `lvs`, signoff-03 |

## Open items

- **Clock phase floor after a switch** (`signoff/pending`, `switch_sim_phase_floor`).
  The floor equals `clk_a`'s own 407 ps phase, so it holds only where the
  clock path passes both edges in exactly the same time. Three layout runs
  went after the difference (`runs/clock-01.rst` to `clock-03.rst`): a
  switch of mirrored NAND2 stages, a tree of inverters (not kept) and a trim
  stage at the root of the buffer tree. The kept one, `clock-03`, gives
  404 ps high at the switch output and 407 ps at the `rx_out_valid` flop at
  SS, 406 and 405 ps low at FF, and 403 ps at worst over all flop and SRAM
  pins (from 391 ps in `final-06`). What is left is the spread of the tree
  from pin to pin (4.8 ps at SS, 3.0 ps at FF), a residue that differs
  between the corners, and the simulation's rounding of every delay to
  1 ps. No phase in a switch window was shorter than the steady ones.
- **Mutant 98 is equivalent** (it still counts as a survivor of the mutation
  check, within its bars): `cfg_load` stuck at 1 in the timing loop's delay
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
  port arcs (see the integration notes for what the chip must add); they
  agree with flat routed timing within 2.9 ps at every judged port group
  (`runs/views-01.rst`). The
  equivalence check holds `scan_en` at 0, so scan shift is left to the scan
  shift simulation.

RTL and outline are frozen at commit 13ab339 (die 211.572 x 152.28 um, core
207.252 x 147.96 um, 53% at the floorplan). One RTL change followed, commit
96a2d8e, because the timing loop applied the next frame's `TLL_HOLD` at
8-cycle RX spacing, against the canceller specification.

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
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks and generators |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names, OpenROAD, Verilator, KLayout, Python 3 with NumPy, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: the sign-off's lock, design, bench and mutant checks, the flow through placement, equivalence of its netlist with the RTL, the early sign-off on the placed database, and the project's own checks |
| `make final` | synthesis to routed DEF, GDS, netlist and SPEF in `build/flow/final/` |
| `make signoff` | `make final`, then the whole sign-off and the project's own checks |
| `make clock_report` | insertion delay, skew and port-register spread in func_A and func_B at SS and FF |
| `make clock_gate_report` | setup and hold of every clock gate's enable in func_A and func_B at SS and FF |
| `make views` | the hand-off views from the routed database: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, the SDC of each mode |
| `make unit_picture RUN_NAME=run` | the floorplan picture above, from the routed DEF |
| `make pin_table RUN_NAME=run` | the pin order table of the integration notes, from the routed DEF |

`build/` may be a link to a cache folder. Each stage restarts only when the
content of its inputs changes.
