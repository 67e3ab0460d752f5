R16: closure run from a clean checkout
======================================

A fresh clone of ``7d8e7ac`` with ``build/`` linked to an empty folder, at 8
threads: ``make signoff SIGNOFF_FLAGS=--record``. The clone was moved forward
to ``11ec453`` and ``22b0e70`` during placement and the tree stage. Those
commits changed no input of a flow stage (views, own checks, formal miters,
documents and the revision B ECO), and the route and ECO stages read the
shared routing procedure from ``22b0e70``, which was in the clone before the
route stage began. Other runs shared the machine.

What changed since R14
----------------------

* Sign-off's parasitic corners and Liberty in the flow, and the layer
  capacitance fitted to the extraction (R15).
* A ``sg13g2_buf_16`` beside the ``clk`` pin as the tree's root, because the
  port's driver saw about 900 um of wire to the tree builder's root buffer
  (0.606 ns at the slow corner in a trial of the fitted capacitance).
* Leaf buffers beside the 335 register clock pins that the tree builder hung
  more than 200 um from their driver (180 buffers).
* The typical corner loaded from the tree stage on, and the tree and ECO
  stages stop on a register clock pin over 150 ps there.

Flow figures
------------

======================  ==================  ==================
Figure                  R14                 R16
======================  ==================  ==================
Place setup WNS         +1.227 ns           +0.744 ns
Tree setup / hold       +0.213 / +0.020 ns  +0.256 / +0.032 ns
Tree clock slew (slow)  0.521 ns            0.428 ns
Register spread (slow)  0.568 ns            0.915 ns
Route setup / hold      +0.109 / -0.144 ns  +0.721 / +0.001 ns
Route slew violations   7                   0
ECO cells changed       739                 190
ECO setup / hold fast   +0.638 / -0.017 ns  +0.737 / -0.002 ns
ECO slew violations     6                   2
Clock pin slew (typ)    not measured        0.109 ns
======================  ==================  ==================

R14's route and ECO figures are from the flow's nominal extraction, R16's
from the same extraction scaled by corner as sign-off scales it. The leaf
buffers widen the spread of the register clock arrivals, which setup and
hold repair absorbed.

First sign-off of R16
---------------------

The sign-off run on the ECO's database gave exactly the flow's figures::

   FAIL  slack: hold/func/fast_1p32V_m40C: -0.001708 ns,
         u_lane1.g_rc[0].residual[9]_reg/Q to
         u_lane1.g_bank[1].u_port.check_address[1]_reg/SCD; 1 of 14659 endpoints
   OPEN  electrical: slew/func/slow_1p08V_125C: 2 pins over; worst
         place19676/A 1.099 ns (at most 1), _53461_/Y 1.098 ns
   FAIL  clocks: nothing fails under the pending row ssm:clocks:slew/*

So the clock pin slew at the typical corner was met, and the 13 slew pins
and the SRAM pin of R14 were gone. The run was stopped after 25 minutes,
with 24 checks passed (lock, bench, coverage, equiv, rtl, gatesim, power,
routing, antenna, LVS among them) and DRC, IR and the mutants still running.

The two misses came from the ECO's second route: every signal net is routed
again there, which moves the clock arrivals and the long nets a little after
the repair. The hold endpoint is a scan data pin. A final ECO stage
(``flow/eco_final.tcl``, ``c835971``) repairs what that route left and routes
only the nets of the cells it changed. The router stops on its own off-grid
jogs at SRAM pins and ports (DRT-1010) when it reads back kept wires, so the
nets that it names are routed again as well.

Closure run
-----------

The final ECO stage could not run. Routing only its 27 changed nets, the
router stopped on off-grid jogs of kept nets (DRT-1010), and named 37 and
then 35 more nets on two attempts::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1953.6, 1107.96)
   end=(1942.08, 1108.38), layer Metal3 on net res1_data[26]

All 72 were among the 2,506 nets whose wires hold an extended point. With
those taken out first and routed along their guides, the router found
401,788 violations in its first iteration, and the stage was withdrawn
(``0cfb58a``). An earlier trial had opened the incremental global route
after the repair, so that it rerouted no net at all (``73e5ae4`` fixed that).

The sign-off was then run again on the ECO's database, in the same clone at
``c75bae9`` (every flow stage kept, its inputs unchanged), with the two
misses under ``signoff/pending``::

   SIGNOFF OPEN ssm (not signed off): 28 passed; open: slack, electrical;
   not applicable: frozen, levels, faults, record

======================  ==================  ==================
Sign-off figure         R14                 R16
======================  ==================  ==================
Setup slack             +0.389 ns           +0.737 ns
Hold slack              +0.011 ns           -0.0017 ns (1 endpoint)
Slew misses (1.0 ns)    13 + 1 SRAM pin     2 (1.099 ns)
Clock pin slew (typ)    359.7 ps (8 over)   109.3 ps
Port skew               0.189 ns            0.332 ns
Power                   117.6 mW            118.4 mW
IR drop                 0.13% / 0.20%       0.15%
Cell area               1,012,600 um2       1,017,325 um2
DRC, LVS                pass                pass
======================  ==================  ==================

Own checks: every check passed, and every fault target failed its check as
it should, except ``clock-slew-fault``: its limit of 0.3 ns was above every
pin of the new tree (worst 0.253 ns at the slow corner), so the check passed
the "bad" input. Its limit is now 0.1 ns (``ef28d4a``), and the target failed
the check as it should on R16's database (255 of 12,029 pins over). Hold
buffers are 2.57% of the cell area, and ``check-views`` passed at both
corners. ``runs/signoff.csv`` is this run's record.

Hold slack histogram of the ECO's database (flow's figures, fast corner):
1 endpoint under 0, 3 under 20 ps and 173 under 60 ps; at the slow corner 0,
0 and 2. Revision B's 20 ps more of hold uncertainty thus reaches about 173
endpoints.
