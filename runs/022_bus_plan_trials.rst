Run 022: bus plan trials on the layout of run 021
==================================================

The bus plan check passed 10 of 15 buses on the layout of run 021. Three causes were found in the layout. The east strip of port 2 had grown 2.8 um into the array's span, because the larger egress needed a deeper strip, and 160 station registers of write stream 2 were placed there. Port 1's write station is not guided, and 6 of its registers were placed on the array's west side. The remaining failures were detours on ingress write nets that the ECO stage's repairs had hung on far repeaters, and one hub register that legalization moved 0.5 um past the array's east side.

Trials of the flow were run in a scratch clone of commit dd9b7e2 with a build folder of its own, each from the stage that changed and with 8 threads, while the whole sign-off of run 021 ran. The changes of the last trial are committed as ``runs/022_bus_plan_trials.patch`` (``git apply`` on commit dd9b7e2), without the price of trial 7, which is an option of the router's own and must be added through ``tools/pnr_hooks.tcl`` to repeat trial 8. They are outside the flow, the build and CI, because no trial met setup, slew and the bus plan at once.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change to the flow of run 021
     - ECO stage, setup SS / hold FF (ps)
     - Bus plan
   * - run 021
     - none
     - +9.2 / +11.9
     - 10 of 15
   * - 1
     - side strips and hub bands stop 2 um short of the array, and the ECO stage pulls near loads back as the route stage does
     - +4.0 / +12.5
     - 11 of 15
   * - 2
     - as 1, with port 1's write station in its strip and a near-load slack of 15 um at both stages
     - not routed (global route overflow of 52 tracks at the east side of port 1's strip)
     - not checked
   * - 3
     - as 1, with port 1's write station in a band beside the array's west side and a slack of 15 um at both stages
     - -85.6 / +12.3
     - 15 of 15
   * - 4
     - as 3, with 30 um at the route stage and 15 um at the ECO stage
     - -171.3 / +12.5 (4,688 loads moved at the ECO stage)
     - 15 of 15
   * - 5
     - as 4, with the ECO stage judging only chains driven from the ingress write registers
     - -20.4 / +12.5
     - 15 of 15
   * - 6
     - as 5, with setup repaired once more on all nets
     - -20.4 / +12.5
     - not checked
   * - 7
     - as 5, with the repair at the ECO stage pricing a percent of the period at 10 percent of area (the router's option is in ``tools/README.rst``)
     - -13.7 / +12.5
     - not checked
   * - 8
     - as 7, with the top driver's own net taking no loads at the ECO stage
     - +10.9 / +12.5, 8 slew violations
     - 13 of 15

Trial 3 showed that the strip margin and the band for port 1 place every station register and hub register on its side. The detours went away only with the ECO stage's tighter bound. Loads moved onto the ingress registers' own nets slowed these unsizable scan registers (126 ps from clock to output on ``u_ingress3.stream_count[1]``), which the later repair could not make up. With those nets left alone (trial 8) setup met again, but two detours came back (``u_ingress2.stream_last[1]``, 91.4 um routed to a load 29.2 um away, and ``u_ingress3.stream_data[69]``, 62.8 um to one 21.3 um away) and the repair left 8 slew violations.

No trial was signed off, and none of the trial layouts is the layout of the head of main.
