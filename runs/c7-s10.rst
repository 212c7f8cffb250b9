Clock tree and the whole runs, C7, S8 and S10
=============================================

C7 rebuilt the clock trees on P4's placed database with the flow of commit
27e15b5 and then f5b8b18, on eight threads. S8 and S10 are ``make signoff``
from clean checkouts (of 5849966 and 31d14ba): synthesis, floorplan, scan,
placement, the trees, global and detailed routing, the GDS, the project's own
checks on the routed design and the whole ``signoff run`` in both modes at
both corners.

Clock tree
----------

C5's tree hung every clock gate at leaf depth and let the builder put an
H-tree of its own below each gated net. With ICGx1 gates driving up to 200
registers that added about 300 ps, so the gated registers arrived up to
477 ps while the earliest free ones arrived at 162 ps, and hold repair then
paid for it on the shift paths between the two.

We now copy each gate so that one copy drives at most 24 registers of one
placement cluster, size every copy to ICGx4 and list only the two root nets
to the builder, so the gated nets keep their direct drive. After the tree,
each copy's clock pin moves from its leaf net to the net ahead of the leaf
buffer. Each clock port also drives a BUFx16f beside its pin, which took the
200 ps of slew off the ``core_clk`` port net.

.. code-block:: text

   clock gates: 43 resized to ICGx4_ASAP7_75t_L, 100 copies added
   clock gate levels lifted: 159

Register arrivals at the slow corner, from the flow's ``cts_arrivals.txt``,
with the gates left at leaf depth and lifted by one level:

=================  ===============  ===============  ===============
Registers          C5               C7, not lifted   C7, lifted
=================  ===============  ===============  ===============
free (4,899)       from 162 ps      347 ps mean      353 ps mean
gated (2,935)      up to 477 ps     401 ps mean      382 ps mean
all, min to max    162 to 477 ps    336 to 428 ps    336 to 422 ps
hclk, min to max                    105 to 150 ps    108 to 127 ps
=================  ===============  ===============  ===============

One level was kept. The tree is deeper than C5's near the root, so the
earliest register now arrives at 336 ps, but the spread fell from 315 ps to
86 ps, and hold repair needed 2,823 buffers instead of 11,118.

Setup margin
------------

The first C7 repair used no setup margin and left -32.6 ps (TNS -1,640 ps)
at the ECO period. The specification's timing budget asks for about 30 ps, so
commit f5b8b18 repairs with a 30 ps margin at the tree and at global route:

=====================  ============  ============  ==============
Figure                 C5            C7, no margin  C7, 30 ps
=====================  ============  ============  ==============
Setup WNS (SS)         -1.8 ps       -1.2 ps       +9.1 ps
Setup TNS (SS)         -1.8 ps       -2.2 ps       0
At 809.39 ps           -31.4 ps      -32.6 ps      -10.9 ps
TNS at 809.39 ps       -1,717.9 ps   -1,640.1 ps   -115.6 ps
Hold WNS (FF)          +7.1 ps       -1.1 ps       -1.1 ps
Hold buffers           11,118        2,823         3,386
Area                   14,060 um2                  13,606 um2
=====================  ============  ============  ==============

The worst paths after the tree are still the filters' F2 stage, from the
registered vertical fraction to the filter result.

S8: the first whole run
-----------------------

A first attempt at f5b8b18 routed clean in 25 minutes and then stopped in
fill, because only the LVT fillers were offered:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for RVTN.

Commit 5849966 offers the fillers of all three thresholds and keeps the
routed database ahead of fill. S8 then ran from a clean checkout to the end
in 62 minutes of flow (route 32 minutes) and 11 minutes of sign-off.

Global routing had no overflow (18.9% of the resources, M2 33.9% and M3
32.5%), and the repair on its parasitics ended at +14.8 ps of setup and
+9.6 ps of hold with 230 buffers, 841 resized cells and 507 hold buffers.
Detailed routing went down to zero in eight passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15845.
   [INFO DRT-0199]   Number of violations = 2333.
   [INFO DRT-0199]   Number of violations = 1643.
   [INFO DRT-0199]   Number of violations = 70.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 0.

The project's own checks passed on the routed design: the floorplan check
(utilization 51.5% without fillers, SLVT 12.4% of 59,304 logic cells, pins,
keep-outs and chains), the shift through all nine chains of the routed
netlist (1,809 bits, 129 s in Icarus) and the four-state reset simulation.
The SLVT count, new in the floorplan check, fails as it should on a copy of
S8's placement with every other RVT cell swapped to SLVT:

.. code-block:: text

   SLVT 22846 of 51821 logic cells, 44.1% (allowed 25%)
   VIOLATION SLVT share 44.1%

``signoff run`` gave SIGNOFF FAIL with 20 checks passing, among them drc
(on the 62 windows that it drew of the die's 308), lvs, routing, equiv, rtl,
gatesim, crossings, structure and sdc. What failed:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[5]
   OPEN  slack        fail hold/func/FF: -0.009083 ns ... 62 of 17370 endpoints miss, by 0.1578 ns in all
   OPEN  clocks       fail port_skew/func/SS/core: 0.070441 ns (at most 0.042087), u_fifo.pix_data[10]$_DFFE_PP_/CLK
                      fail slew/func/TT: 77.48 ps (at most 60), ...col_ahead[4]$_DFF_P_/CLK; 104 of 7978 pins over
   OPEN  power, ir    error run: power.workload is plusargs, or one of the bench's runs: test=workload,seed=1, ...

routing, drc and lvs failed only on pending rows under which nothing failed
any more. Setup was +30.4 ps at the base period, and the final stage's own
timing at the ECO period left 2 endpoints at -1.0 ps, with 41 cells on their
paths.

The causes:

* The scan inputs are unread in the RTL, so ``buffer_ports`` skipped them,
  and chain 5 was the one chain whose input got no hold buffer. The stitcher
  now gives every scan input a port buffer.
* The lifted gate copies hung on trunk nets with long unbuffered wires. A
  copy's clock pin saw up to 214 ps of slew at TT, which made the routed
  gated arrivals late (the FIFO entries at 284 ps at FF against 168 ps at
  the blend registers, so hold failed from blend to FIFO), left the FIFO's
  port registers 70 ps off the mean, and gave the 77 ps register-pin slews.
* The power workload must be named as the bench run, with its seed.

A post-route repair stage (commit d6c7f20: extraction, repair, the touched
nets' wires destroyed, incremental global and detailed route) was tried on
S8's routed database and abandoned: its detailed route reached 1.5 million
violations in the first pass. Commit 31d14ba removes it.

Clock tree, second form
-----------------------

Commit 31d14ba leaves the gate copies on their leaf nets, at most 16
registers each on an ICGx5, and lets the tree builder balance them by
insertion delay, which it now does without delay buffers. On the same placed
database (tree only, placement parasitics):

=====================  ===================  ===================
Figure                 lifted, 24 on ICGx4  balanced, 16 on ICGx5
=====================  ===================  ===================
core at SS, min - max  336 - 422 ps         337 - 398 ps
free / gated mean      353 / 382 ps         366 / 355 ps
hclk at SS             108 - 127 ps         126 - 131 ps
CLK pins over 60 ps    126 (worst 169 ps)   0 (worst 52 ps)
at TT
=====================  ===================  ===================

Global-route repair also keeps 20 ps of hold margin instead of 10.

Power, IR drop and the ECO period on S8
---------------------------------------

With the workload named as ``test=workload,seed=1``, ``signoff run --only
power,ir`` on S8's database (configuration of 31d14ba, otherwise S8's files)
gave:

.. code-block:: text

   figures: power_mw=143.98 (macro 114.25, internal 80.49, switching 12.05, leakage 2.43, clock 6.26)
   fail drop/VDD: 3.1951 % (at most 3), 22.4 mV at g_reference[1].u_window.bank_pair[2].u_bank_odd.u_macro
   fail drop/VSS: 3.1549 % (at most 3), 22.1 mV at g_reference[0].u_window.bank_pair[0].u_bank_odd.u_macro

That is the plan's 150 mW estimate (R8), and the drop is worst over the
windows, as the plan expected. The grid needs more M5 and M6 straps over the
two windows before the grid is frozen.

The final stage timed S8's routed base at the ECO period of 809.39 ps on its
own extraction (R9):

.. code-block:: text

   setup_wns_slow -1.0
   setup_tns_slow -1.6
   failing_endpoints 2
   cells_on_failing_paths 41

S10
---

S10 ran ``make signoff`` on a clean checkout of 31d14ba. The tree stage
ended at +27.0 ps of setup and +4.4 ps of hold at FF (-4.4 ps at the ECO
period), but with 6,274 hold buffers, and global-route repair with its 20 ps
hold margin added 5,524 more for 6,230 endpoints. Detailed routing started
from 17,807 violations, was at 243 after 11 passes and 1 after 52, and its
53rd pass had run on one thread for nearly half an hour when this record was
written. S10 therefore gives no sign-off figure yet.

Next
----

* Hold buffers: the scan shift paths between chain neighbours take most of
  them. Chain order by clock arrival as well as by placement, and a hold
  margin at global route on the paths that the routed clock moves rather
  than on every endpoint, should bring the count back near S8's 3,900.
* The grid over the windows (IR drop 3.20%).
* S10's sign-off figures for the tree of 31d14ba: port skew, clock slew and
  hold.
