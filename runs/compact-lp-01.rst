Run compact-lp-01: the first layouts of release 2.1
====================================================

``make compact-lp`` (8 threads) into ``build/compact_lp``, with release 2.0's
settings and those of ``flow/compact_lp.tcl``. The seven layouts below were
each laid out from synthesis to the final stage in 8 to 10 minutes and judged
on the flow's reports, the clock report and ``scripts/shift_balance.tcl``.
Release 2.0's figures (run ``compact-03``) are the comparison.

SRAM gates (P1, P2)
-------------------

The first layout had the SRAM gates of the RTL patch alone, as ICGx4. The
tree stage took each gate's clock input off ``clk_core`` and drove it from
the parent net of the nearest register leaf, as the released stage does with
its leaf buffers::

  clock tree: 16 SRAM clock gates taken off the tree
  clock tree: u_capture.banks\[0\].u_sram.u_macro behind u_capture.banks\[0\].u_sram.u_clock_gate.u_cell (ICGx4_ASAP7_75t_SL) from clknet_leaf_73__009064_, beside clkbuf_leaf_210__009064_ (28.9 um)

On that placed tree, nominal delays, the macros' clock pins were clocked
well behind the registers. Each size was swapped onto the same tree:

.. list-table:: SRAM clock pins against the registers' mean (placed tree, ps)
   :header-rows: 1

   * - Gate
     - SS, mean offset
     - SS, high phase
     - FF, mean offset
   * - ICGx3
     - +27.9
     - 400.7
     - +13.4
   * - ICGx4
     - +28.1
     - 403.2
     - +15.7
   * - ICGx5
     - +18.0
     - 404.3
     - +9.4
   * - ICGx5p33DC
     - +12.4
     - 404.1
     - +5.7
   * - ICGx8DC
     - +6.7
     - 405.7
     - +3.3
   * - release 2.0's BUFx12f leaf (its own tree)
     - +13.0
     - 406.0
     - -

The ICGx8DC has the same area as the ICGx5p33DC and the lowest offset and
the longest high phase, so release 2.1 takes it (``sram_gate_cell``). Its
clock pin is 5.94 fF against 2.20 fF for the ICGx4.

The table was read by the steps that ``scripts/sram_gate_sizes.tcl`` now
holds, before the script was committed, on the first tree (its DEF was
overwritten by the next layout). The committed script on release 2.1's own
tree (``build/compact_lp/cts``) reads the mean offset as +17.1 ps for an
ICGx4, +14.3 ps for an ICGx5 and +3.8 ps for the ICGx8DC at SS, and +7.3,
+6.4 and +0.7 ps at FF, with high phases of 403.6, 404.9 and 406.5 ps at
SS.

Clock switch
------------

With the six register gates of the full patch, insertion in func_A at SS
rose to 422.3 ps (clock report), against 380 ps. The timing-driven placer
had put the clock switch at (144, 125) um, 50 um north of where release 2.0
had it, so ``clk_a`` ran 130 um from its pin and the tree builder added a
buffer ahead of the gate and one behind it. Holding the switch's 13
combinational cells at release 2.0's place through global placement
(``clock_switch_at``) left its two gates free, and they stayed at
(140, 132) um: 412.5 ps. With the gates held as well, insertion was
353.4 ps at SS.

Shift trees (P3)
----------------

The tree builder gives ``scan_clk`` a small tree of its own and hangs the two
test multiplexers at different depths of it: the APB multiplexer behind two
to six buffers, the core's on the root net. Four ways of closing the gap were
laid out in turn:

.. list-table:: Shift hold before the last repair, and what the repair added
   :header-rows: 1

   * - Layout
     - Shift hold at FF before the repair (ps)
     - Endpoints under the aim
     - Hold buffers added
     - Area (um2)
   * - release 2.0 (``compact-03``)
     - +2.9
     - 53
     - 960
     - 16,712
   * - a fixed chain chosen on the SRAM-only tree, means 1.4 ps apart
     - +6.9
     - 33 (12 ps)
     - 783
     - 16,736
   * - chain by the latest core-to-APB pair
     - +11.8
     - 1 (12 ps)
     - 775
     - 16,789
   * - same, flow constraints without hold between the trees
     - -1.2
     - 13 (10 ps)
     - 357
     - 16,619
   * - chain by the latest pair either way (this release)
     - -0.5
     - 66 (10 ps)
     - 634
     - 16,667

Balancing the two trees' means was no guide: with the means 1.4 ps apart at
FF, the pclk-side registers of the crossings (``rdata``, ``tll_delay_pclk``,
the overrun counts) sit behind clock gates, release 2.1's and synthesis's,
which the tree builder hangs about 14 ps later than the core's launching
registers. The stage therefore chains buffers ahead of the APB
multiplexer's scan input while each brings down the latest capture after its
launch over the 516 register pairs between the trees, in both directions
(``shift_balance``). On the placed tree at SS it stopped at four BUFx4 with
19.1 ps, the floor that one delay on one tree's scan path can reach while the
gated branches of both trees spread by more.

The flow's constraints clock the core through the switch, about 45 ps later
at SS than ``scan_clk`` reaches it in shift, so with balanced trees the tree
stage's hold repair padded every path from the APB registers into the core
(the configuration bundle) for a skew that shift does not have: area rose by
about 170 um2 over the layout without that hold (16,789 against 16,619 um2).
With ``shift_balance`` set, the flow's constraints leave hold between the
two trees to the shift repair after routing.

That repair chases its aim over many more endpoints than it reports: with
release 2.0's 12 ps it inserted 775 hold buffers for the one endpoint it
found under 12 ps (11.8 ps between two APB registers), and at a 5 ps aim on
the same database, with nothing under it, it inserted none. Release 2.1's
repair aims at the route stage's 10 ps (``shift_hold_margin``). The target of
at most 100 hold buffers and 12 ps before the repair is missed (634 buffers,
-0.5 ps, 66 endpoints under 10 ps) and listed in ``signoff/pending``.

The layout
----------

The last layout, committed at 7c7d696, is release 2.1's::

  clock tree: shift balance, 516 register pairs, latest capture 93.3 ps after its launch with both scan inputs on clknet_0_scan_clk
  clock tree: shift balance, 4 delay cells, 3 scan_clk buffers removed, latest 19.1 ps

.. list-table:: Flow figures (func_A at SS for setup, every mode at FF for hold)
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Area (um2)
   * - placement
     - +7.5
     - -
     - 16,279
   * - tree
     - +25.0
     - -13.1 (shift, left to the last repair)
     - 16,562
   * - route
     - +29.9
     - -0.5 (shift)
     - 16,618
   * - last repair
     - +29.9
     - +15.0
     - 16,667

``make compact-lp-shift-balance`` on the routed layout read the two
trees' mean nominal arrivals in shift at FF 5.6 ps apart (core 173.3 ps,
APB 178.9 ps), +5.6 ps from the core's launching registers to the APB
registers that capture from them, and -6.8 ps the other way.

The clock report of the routed layout read 354.6 ps of insertion, 40.0 ps of
skew and 24.9 ps of port register spread in func_A at SS, with every SRAM
pin behind its own gate, at most 12.0 ps from its sibling registers. The
global route ended with one gcell edge one track over its adjusted capacity,
with free tracks, and detailed routing left no marker.
