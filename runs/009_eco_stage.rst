Run 009: a post-route ECO stage on the layout of run 007
========================================================

The flow of commit 82ec2ef adds a stage ``eco`` (``flow/eco.tcl``) between routing and fill. It ran with 4 threads on the routed layout of run 007 (flow of commit 839ef28, RTL frozen at commit f81d2fb), so the stages up to routing were not run again and fill and the GDS read the ECO's database.

The stage
---------

On the routed database the stage extracts the wires with the platform's rules (``rcx_patterns.rules``), reads the SPEF into the slow and the fast corner, and reports setup and hold at both corners and the slew and load violations. Then, in one incremental global routing session (``global_route -start_incremental`` ... ``-end_incremental``), it runs ``repair_design``, ``repair_timing -setup`` and ``repair_timing -hold`` with the margins of the repair on global routes (``ROUTE_SLEW_MARGIN`` 20%, ``ROUTE_SETUP_MARGIN`` 15 ps, ``HOLD_MARGIN`` 10 ps), and ``detailed_placement``. Then ``detailed_route`` wires again what changed. The stage keeps the settings of ``flow/route.tcl``: the constraints with propagated clocks, scan_en freed from its case value, the dont_use list, routing layers M2 to M7 with clocks from M4, and the rule ``clock_double`` that the clock nets keep in the database. It extracts again, times both corners again, and writes ``mfe_eco.odb``, ``.def`` and ``.spef`` and the report ``reports/eco.rpt``. If the repairs change no cell, the stage routes nothing and only has the router check the wires (``detailed_route -check_only``). If the router reports DRT-1231 (a pin without access) on a net that the repairs did not touch, the stage takes that net's wire off and routes again. The stage fails if the router leaves violations.

The stage took 66 to 100 s, of which 12 to 27 s went to the repairs and 9 to 11 s to detailed routing. The rest went to reading the database and to the two extractions.

Results
-------

The report:

.. code-block:: text

   eco on build/mfe/route/mfe_routed.odb
   instances: 146415 before, 147093 after
   cells: 678 added (678 buffers), 0 removed, 98 resized, 0 moved
   routing: incremental
   nets: 863 rewired, 678 new, 153 without wire
   router violations after: 0
   before: slow setup WNS 7.0 TNS 0.0, hold WNS 24.7 TNS 0.0
   before: fast setup WNS 148.3 TNS 0.0, hold WNS 9.3 TNS 0.0
   before: slew violations 0, capacitance violations 0
   after: slow setup WNS 15.0 TNS 0.0, hold WNS 29.8 TNS 0.0
   after: fast setup WNS 148.5 TNS 0.0, hold WNS 12.4 TNS 0.0
   after: slew violations 0, capacitance violations 0

Setup repair found 29 endpoints under the 15 ps margin at SS and reached it by 43 resizes (37 of them to a lower threshold voltage), with no buffers. Hold repair found 3 endpoints under the 10 ps margin at FF. It added 678 hold buffers (``BUFx2_ASAP7_75t_R``) and resized 55 cells, 54 of them hold buffers from ``BUFx2`` to ``BUFx4``. 625 of the new buffers drive a scan input (``SI``), 32 a flop's ``D`` and 2 an SRAM's write data. So the repair pads mostly scan shift paths, as the repair on global routes does. Slew and load needed nothing, even with the 20% margin. The incremental global route took the wires off 206 nets in all. The detailed route went from 67 violations to 0 in 6 iterations, in 9 s. No pin lost its access (no DRT-1231). The 153 nets without wire are those of the routed layout (nets with one pin or none).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007 (routed)
     - Run 009 (after the ECO)
   * - Setup WNS, SS (ps)
     - 7.0
     - 15.0
   * - Setup WNS, FF (ps)
     - 148.3
     - 148.5
   * - Hold WNS, SS (ps)
     - 24.7
     - 29.8
   * - Hold WNS, FF (ps)
     - 9.3
     - 12.4
   * - TNS, setup and hold, both corners (ps)
     - 0.0
     - 0.0
   * - Slew / load violations
     - 0 / 0
     - 0 / 0
   * - Router violations
     - 0
     - 0
   * - Cells (targets check)
     - 137,410
     - 138,088
   * - SLVT share (targets check)
     - 12.7%
     - 12.7%
   * - Utilization (targets check)
     - 53.0%
     - 53.1%
   * - Skew SS / FF (targets check, ps)
     - 19.2 / 14.7
     - 19.2 / 14.7

The slacks are the flow's own, on its extraction with the platform's rules. ``make check-targets`` on the final DEF and the ECO's SPEF passed.

Repeats
-------

A second ``make final`` with nothing changed ran no stage. The ECO stage run again from an empty folder gave the same report and the same database, DEF and SPEF byte for byte. On the ECO's own database with zero margins the stage changed no cell and only had the router check the wires (0 violations). With the flow's margins a second ECO on its own output added 86 more hold buffers, because the repair pads ends that meet hold narrowly, so the flow runs the ECO once, on the routed database.

These runs used 4 threads and ``make final THREADS=4 -o build/mfe/route/mfe_routed.odb``, so that only the ECO and the final stage ran on the routed layout of 8 threads.

Own checks
----------

On the final layout of this run (the ECO's DEF and SPEF where the checks read the routed layout):

.. code-block:: text

   scan shift: passed                                                          (16 chains, 22541 flops)
   reset xcheck: passed, edges 3 to 300 after the fall of rst_n checked        (final netlist)
        138088 cells, SLVT 12.7%, utilization 53.1%
        SS: 22564 clock pins, arrival 283.7 to 302.9 ps (mean 291.9), skew 19.2 ps
        FF: 22564 clock pins, arrival 171.3 to 186.0 ps (mean 178.8), skew 14.7 ps
   pass SLVT share, utilization, clock skew and insertion delay at SS and FF
   8 passed, 7 failed                                                          (bus plan)

The bus plan check fails the same 7 buses as on the routed DEF of run 007 (ingress write 0 to 3, bank write, bank read, table read).

Not checked
-----------

- The handling of DRT-1231: no pin lost its access in this run, so that part of the stage never ran.
- Sign-off on the new layout: slack, electrical, DRC, LVS and the rest. The negative cases of the own checks did not run either.
- Whether the 625 hold buffers on scan inputs are needed at the sign-off corners: run 008 gave +8.7 ps of hold at FF, at the scan input ``u_egress3.u_skid.skid1[0]``.
