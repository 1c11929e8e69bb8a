Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. R1 to R15 are the findings of
that review, and S1 to S5 the cases of a second review of the plan. Each row
gives the failing case, its severity, the fix now in the design and the test
or run that covers it. Bench runs are named by their plusargs, and run records
by their folder under ``runs/``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Only a completion cleared a record, so after power-up, a core reset or
       a BIST run the first command read a stale or unknown word.
     - serious
     - The BIST sequencer writes zero to every row of every macro after each
       core reset and each BIST run; command credits are granted only after
       that clearing.
     - Bench runs ``+test=reset``, ``+test=bist`` (first commands after the
       run) and every run's start from random SRAM contents; the four-state
       reset simulation (``make reset-sim``, in CI), which catches each of
       five planted faults (``make reset-sim-fault``).
   * - R2
     - A forward from WRITE had no source: B read the WRITE register after it
       held another command's record, so A's update was lost.
     - serious
     - Forward only from the UPDATE result register; a command whose context
       is in WRITE waits and reads after the write lands.
     - Murphi bank model (``make model``) and its counterexample
       ``bank_forward_from_write``, replayed in ``+test=collide``, which also
       sends same-context commands 1 to 4 cycles apart.
   * - R3
     - With four east entries the six-cycle east credit loop held a
       forwarding stream to 0.67 updates a cycle.
     - serious
     - Six east entries per bank.
     - Cycle model throughput table; ``+test=workload`` (``FIGURE
       throughput_milli``); the single-context stream in ``+test=collide``.
   * - R4
     - Order across links is free at any spacing, not only within one
       arbitration, so a bench that assumed otherwise failed correct RTL.
     - serious
     - The interface document states the free order and both outcomes;
       verdicts are matched by link and tag.
     - ``+test=collide`` (one context from four links while a bank is
       blocked, either order accepted).
   * - R5
     - BIST took the SRAM ports with commands still in the pipeline, losing
       a write or failing a good macro.
     - serious
     - BIST closes the west arbiters and waits until every slot counter is
       full, the lanes are empty and every bank is idle; records are cleared
       afterwards.
     - ``+test=bist`` (started in mid-traffic, on a full backlog in each
       bank, and with the start swept over the lane cycle of the
       ``bist_lane`` counterexample) on RTL and the synthesized netlist.
   * - R6
     - A toggle handshake replayed the last ring write after a ring reset,
       and a four-cycle core reset could be missed by the ring side.
     - serious
     - Four-phase level handshake, each side waits for the other's level to
       be low after reset, each reset synchronized into the other domain,
       minimum lengths 32 core cycles and 4 ring cycles.
     - ``+test=reset`` runs at minimum length, alone and together, in each
       cycle of a ring access.
   * - R7
     - ``scan_en`` switched the group muxes while taps were high, so chains
       unloaded one bit off.
     - serious
     - ``scan_en`` changes only 5.5 to 7 ns after the last edge with two
       pulses skipped (S3), a ``set_max_delay`` holds it to the mux selects,
       and ``test_mode`` changes only with every clock stopped.
     - Capture-mode timing in sign-off, of the bound at the select
       inverters' inputs; ``make check-clocks``, which holds the latest
       ``scan_en`` arrival at each mux's selects to the bound and fails on a
       bound of 1.7 ns (``make check-clocks-fault``); the scan shift
       simulation on the placed netlist (``make scan-sim``, run
       ``scan-sim-1``) and on the routed one (``make scan-sim-final``, run
       ``signoff-1``), which switches ``scan_en`` at both ends of the window
       and requires a switch at 2.5 ns to fail.
   * - R8
     - ``scan_en`` was held constant in every mode, so its budget was timed
       nowhere.
     - serious
     - The capture constraints leave ``scan_en`` free and time it against
       ``scan_clk`` with the shift mux selects held at their pins.
     - ``signoff run`` timing in capture mode; ``--early`` in CI.
   * - R9
     - The ring flops on their own tree missed their shift group by about
       150 ps.
     - serious
     - Delay cells on the ring mux's test input, trimmed with the taps at SS
       and checked at FF.
     - Skew and offset script per group, ring flops included
       (``make check-clocks`` on the routed database, run ``signoff-1``).
   * - R10
     - Static drop over the macro row exceeded 3% with one feed per bump.
     - serious
     - Grid designed for the row, pad-wide feed points, denser straps over
       the row, the bump array stated in the integration notes.
     - Drop script on the floorplan with macro power on the footprints
       (``make drop``, run ``drop-1``) and on the routed database at 1.25
       times the functional peak and in shift (``make ir-final``, run
       ``signoff-1``); ``signoff run`` ir at its workload power.
   * - R11
     - A verdict credit counter reset while the core still held verdicts.
     - minor
     - Both ends of every link reset with ``core_rst_n``; commands in flight
       are dropped without a verdict.
     - ``+test=reset`` (no credit or verdict during reset, counts after it).
   * - R12
     - A second ring request during a crossing overwrote the held word.
     - minor
     - The node answers busy.
     - ``+test=ring`` with back-to-back requests.
   * - R13
     - The budget paired SLVT clock-to-output with LVT setup.
     - minor
     - LVT bank and lane flops, budget restated in the specification.
     - Placed timing at SS with scan flops (``runs/``).
   * - R14
     - Rows beside the macros were too narrow for taps and for two banks'
       logic.
     - minor
     - The tap cell is also the end cap; the channel holds only the
       SRAM-facing logic.
     - ``signoff run --early`` tap rule; the placement density picture.
   * - R15
     - Only M6 crosses the macro row west to east.
     - minor
     - Crossings budgeted on M6, far-bank lanes through the bands.
     - Global-route congestion map of the first placement.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A same-context forwarding stream kept the SRAM port busy every cycle,
       so another context's command in the same queue waited without bound.
     - serious
     - At most two younger forwards pass an oldest entry that is blocked only
       by the port; then forwarding stops until it has read.
     - Murphi bank model (bounded wait) and its counterexample
       ``bank_forward_limit``; the starvation sweep in ``+test=collide``.
   * - S2
     - Credits already held by a core were lost during BIST and clearing, and
       the initial credit count was undefined.
     - serious
     - Cores start at zero credits and get four pulses after the clearing
       that follows a reset; during BIST the buffers keep accepting credited
       commands and verdict credits keep being counted; the verdict counter
       is 4 after reset.
     - ``+test=bist`` (commands sent with held credits during the run);
       ``+test=reset`` (credits after clearing); Murphi message model.
   * - S3
     - With one skipped pulse a ``scan_en`` change at 7 ns had only about
       1 ns before the capture edge, while the constraints allowed 2.4 ns.
     - serious
     - Two ``scan_clk`` pulses are skipped at each change, so the next edge
       is at 12 ns.
     - Capture-mode timing of ``scan_en`` covers it: its budget, the 4 ns
       period less the 1.6 ns input delay, is 2.4 ns, stricter than the
       5 ns that the two-pulse window leaves, and the worst ``scan_en`` to
       scan-enable path meets it by 0.145 ns at SS (``signoff-1``). The
       tester rule is in the integration notes. The scan shift simulation
       (``scan-sim-1``) passes with two pulses skipped, but its one-pulse
       variant also passes because the model has no scan-enable wire delay,
       so it does not show this case.
   * - S4
     - Separate 50 um grids per rail doubled the bumps that a 50 um array
       gives.
     - serious
     - Grid and drop analysis for one checkerboard array on a 50 um pitch at
       its worst alignment.
     - Drop script (``make drop``) and the bump list in the power grid stage.
   * - S5
     - A core reset cleared the response word while the ring side was about
       to sample it, so a read could return zero as good data.
     - serious
     - The response word is not reset by the core reset and loads only when
       an access completes.
     - ``+test=reset`` with a core reset at every phase of the crossing.
