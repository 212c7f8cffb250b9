Clock tree and routing, runs C5 and R6
======================================

C5 built the trees on P4's placed database and R6 routed it. Both used the
flow of commit 9e222f6 on eight threads.

Clock tree
----------

The macro clock pins were taken off the net before the tree was built and
hung back behind their bank pair's gate afterwards, each gated macro clock
with one BUFx16f between its two pins, because an ICGx1 driving two macros
gave 840 ps of slew. The trunks carry a double-width, double-spacing rule.

With insertion delay on, the builder put about 460 ps of delay ahead of every
clock gate, which left the macro clocks at 866 ps and hold at -530 ps. The run
therefore used ``-no_insertion_delay``. The gated subtrees then hang below
leaf-level gates and arrive late:

.. code-block:: text

   Clock core
             min     max
    162.16         network latency u_setup.work_edge[0][11]$_DFFE_PP_/CLK
            477.12 network latency g_position[1].u_prev_position.axis_step[1].next_col_start[13]$_DFF_P_/CLK
    162.16  477.12 latency
            314.96 skew

Repair closed setup to -1.8 ps (from the ``pix_ready`` port to the FIFO level)
but needed 11,118 hold buffers, 6.1% of the area, mostly on scan shift paths
between early and late branches:

.. code-block:: text

   [INFO RSZ-0046] Found 4800 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11118 hold buffers.

=====================  ===========  ============  ==============
Figure                 P4 (place)   C5 (tree)     C5 at 809.39 ps
=====================  ===========  ============  ==============
Setup WNS (SS)         -17.6 ps     -1.8 ps       -31.4 ps
Setup TNS (SS)         -97.2 ps     -1.8 ps       -1717.9 ps
Hold WNS (FF)          --           +7.1 ps       +7.1 ps
Area                   12,746 um2   14,060 um2
=====================  ===========  ============  ==============

Routing
-------

Global routing found no overflow on any layer (19.3% of the resources used,
M2 and M3 the busiest at 34% and 33%) and 500,073 um of wire, with setup at
-30.8 ps and hold at -10.9 ps before any repair there. Detailed routing was
stopped after 38 minutes in its fourth pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16829.
   [INFO DRT-0199]   Number of violations = 2605.
   [INFO DRT-0199]   Number of violations = 1988.
       Completing 50% with 1550 violations.

No routed database, GDS or sign-off run exists yet.

Next
----

The late gated branches cost the hold buffers, and those make detailed
routing slow. The next run balances the gated subtrees against the free
branches (or builds the tree with the gates as sinks of a common trunk),
moves the clock root buffer next to the ``core_clk`` pin (the port net has
206 to 231 ps of slew and takes 100 to 120 ps before the root), and routes
with no time limit. Hold on ``scan_en`` was set false in the flow session only
(the SDC is unchanged), which sign-off will judge.
