First complete sign-off run (route-4)
=====================================

Run route-4 took the 48-entry netlist from its placement through the clock
trees, routing and the finish stage to a GDS, and the sign-off command then ran
every check on it in both modes (``signoff run signoff/mocoa_rsb.toml --out
build/signoff/full``). The placement was the one of place-4, before the notch
pins were moved inside the die and before the scan outputs were gated.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, size, gatesim
     - pass
   * - equiv, rtl, crossings
     - pass
   * - placement, macros, grid, corners, slack (36 items), clocks, sdc,
       constrained, exceptions
     - pass
   * - power, ir
     - pass; IR drop 1.62% on VDD and 1.53% on VSS (estimate, the macros'
       power is what the configuration states)
   * - structure
     - fail: the scan lockup latch was not listed (now allowed, with its
       reason)
   * - lvs
     - fail: 63 shorts and one open net (net11834)
   * - parasitics
     - fail: net11834 has none, since it is open
   * - electrical
     - fail: 70 pins over the 320 ps slew limit at SS (worst 1.053 ns on
       ``rebuffer21847/A``), and 40 input ports that meet logic with no buffer
   * - drc
     - fail: 24 spacing markers on M4, M5, M6, V5 and V6
   * - routing
     - fail: the open net and end-of-line, cut and corner spacing markers on
       M4 to M6 and V4 to V6, most at x 136 to 149 um
   * - record
     - error: runs/signoff.csv has no row yet
   * - goals
     - pass: throughput 25.6 GB/s, fail latency 10 cycles

The verdict was SIGNOFF FAIL, with 22 checks passed and structure, routing,
drc, lvs, parasitics, electrical and record failed. The run's figures include
setup slack +87.7 ps, hold slack +13.3 ps, 53,692 synthesized cells, 12,443 um2
of cells and 99.3 mW on the workload.

Some lines from the report::

    fail shorts: 63 shorts: VSS to _022591_, net15668 to net26879, ...
    fail opens: 1 of 78072 nets open: net11834 (_085451_/B1 on M1 ...)
    fail slew/func/SS: 70 pins over; worst rebuffer21847/A 1.053 ns (at most 0.32)
    fail port_buffers: 40 ports meet logic with no buffer or pad between: axi_arready, ...
    fail rule/M6.S.2: 16 of 'Min. horizontal spacing between M6 : 40nm' at (147.18, 32.46) ...

The shorts, the open and most DRC markers come from the 843 markers that the
detailed router left: 676 on notch-edge pins whose shapes reached into the
notch (fixed in place-5 by keeping every pin inside the die) and the rest at
the mouths of the bank channels, where the buses turn into the 10 um channels.
The port-buffer failure is a flow gap: the tap valid and ready inputs feed the
transfer AND before their input registers, and the flow inserts no port
buffers yet. The slew failure is one long repair chain.

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - hold-budget
     - pass: 7,864 hold buffers, 4.33% of 12,443 um2 of cells; needed
       0.75 / 0.99 / 1.52% at SS / TT / FF; TT hold +28.4 ps in func and
       shift
   * - slvt-share
     - pass: 2.4%
   * - clock-tree
     - fail: core skew 110.8 / 95.3 / 89.3 ps at SS / TT / FF over registers
       and macro clock pins (limit 80), insertion 308 ps at SS (limit 350),
       ring skew 32.4 ps

The first hold-budget run read TT hold at -145 ps, because the check read the
constraints before the tree flag and so timed input ports from an ideal edge.
With the flag set first it agrees with the sign-off command.

Next: buffer the input ports, keep the bank channel mouths free of cells so the
router can finish, give the V6 grid vias a wider cut pitch, and bring the
shadow macros' clock pins into the 80 ps window while keeping their hold.
