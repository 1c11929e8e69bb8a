signoff-0: sign-off trial on the route-1 database
=================================================

``signoff run`` on the routed database of ``route-1`` (place-1 netlist,
commit b5ce90b), with the groups that judge the layout and the netlist:
size, equiv, structure, crossings, placement, macros, grid, routing, antenna,
power, ir, drc, lvs and every timing check, in all four modes at SS, TT and
FF, with ``-j 6``. The bench, coverage, mutants, gatesim, rtl and the project
checks were left out, because the RTL in the tree had already moved on
(commit 49523be). The run took 49 minutes, about half of it in the
shift-mode timing audit.

Results
-------

============ ======== ===================================================================
Check        Verdict  What it said
============ ======== ===================================================================
size         pass     47,097 cells in the synthesized netlist
equiv        pass     compared with scan_en = 0
lvs, grid    pass     metal traced to the cells' pins, fakeram_256x128 taken by its LEF
placement    pass
macros       pass
routing      pass
antenna      n/a      the kit has no antenna rules
power, ir    pass     VSS 2.21% at the workload's power
corners,     pass
parasitics
constrained, pass
sdc
crossings    fail     211 crossings with no entry (ring handshake, reset synchronizers)
slack        fail     setup -14.2 ps func/mbist SS; hold -10.8 ps func FF (30 endpoints);
                      hold -2.98 ns shift SS (6 endpoints); hold -91 ps capture SS (57)
electrical   fail     57 pins over the 320 ps Liberty slew at SS
clocks       fail     32 clock pins over 60 ps at TT, worst 77.9 ps
exceptions   fail     the shift hold exception from group 2 to group 3 matched no path
drc          fail     254 M4.S.2 markers at the macros' pin edges (79 of 391 windows)
============ ======== ===================================================================

Some lines from the tool::

   fail setup/func/SS: -0.014159 ns (at least 0), g_bank[3].u_pipe.credit_count[0]$_SDFF_PP0_/QN
        to g_bank[3].u_pipe.upd_cmd[44]$_DFF_P_/D; 2 of 20267 endpoints miss
   fail hold/shift/SS: -2.981 ns (at least 0), g_bank[1].u_pipe.wr_verdict[34]$_DFF_P_/QN
        to g_bank[1].u_pipe.vlane_verdict[34]$_DFF_P_/D; 6 of 18767 endpoints miss
   fail hold/capture/SS: -0.091245 ns (at least 0), core_rst_n
        to u_clocking.u_core_reset_ring_sync.u_sync.stage[0]$_DFF_P_/D; 57 of 29993 endpoints miss
   fail slew/func/TT: 77.903 ps (at most 60), g_bank[1].u_bist_bank.sram_ce$_SDFF_PP0_/CLK; 32 of 9601 pins over
   fail rule/M4.S.2: 254 of 'Min. horizontal spacing between M4 : 40nm' at (193.80, 63.13) in fre ...

Diagnosis and fixes
-------------------

The setup miss is the east credit compare of ``route-1``; the RTL now
registers the flag (commit 49523be). The capture-mode hold miss is at the
ring flops, which the ring delay line clocked about 120 ps after the mean of
the core groups; the same commit takes one HB4 cell out of that line.

The shift-mode hold miss runs from group 0 into group 3, a pair that the
list of hold exceptions between groups had left out, as it had the ring
flops. The list now covers every pair into a later group (commit ae67914).
In this layout no path ran from group 2 into group 3, so that exception
matched nothing; in the next placement such paths exist, so it stays.

The DRC markers sit at every pin of the macros' pin edges: the GDS kept the
SRAM's LEF pins and supply straps, which lie 24 nm apart inside the
abstract. The black box now keeps only its outline, as the kit's own flow
does. On the same routed database (run ``signoff-0b``: lvs and drc only, on a
GDS written by the new ``scripts/def2gds.py``) the DRC sample passes and LVS
still traces every pin.

The crossings are now listed in the sign-off configuration with their
schemes. The remaining hold misses at FF, the data slews and the clock slews
are left to a new ECO stage on the routed database (``flow/eco.tcl``), which
repairs with the extracted parasitics at SS and FF under sign-off's derates
and, for clock pins over 60 ps at SS, moves the leaf net's far loads behind a
buffer of their own. On this database it would add 7 clock buffers for 41
pins and 12 buffers for 10 slow data nets.

Also seen
---------

* The scan simulation on the routed netlist of ``route-1`` (a copy of
  ``make scan-sim-final``) passes through all 16 chains in the window and
  fails for the 2.5 ns switch, as it must.
* The project's drop script on this database gives 2.57% VDD and 3.05% VSS
  at 1.25 times the functional peak (logic and macros) and 1.31% / 1.11% in
  shift, so the functional VSS figure is over the 3% target by the project's
  own model, while sign-off's ir check at its workload power gives 2.21%.
