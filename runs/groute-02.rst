groute-02: setup at global route, and the detours through the bank rows
=======================================================================

The route-01 global route (cts-04 database, commit fcd6271) read on global-route parasitics, and a
second global route of the same database with setup repair added to the hook after it. The second
run was stopped in its setup repair, which had stopped improving.

Global-route parasitics
-----------------------

route-01's hook repaired slew, load and hold and did not report setup. Read afterwards on its
database, setup at the slow corner is far worse than after the tree::

    worst slack max -6.510
    tns max -4269.5
    g_bank[2].u_bank.u_jobs.list_count[10]$_SDFFE_PN0P_/D (sg13g2_sdfrbpq_1)   11.60   18.11   -6.51 (VIOLATED)

The same database on placement parasitics reads -1.984 ns, against -0.293 ns after the tree
(cts-04), so the repair after global routing made the netlist itself slower, and the global route
adds about 4.5 ns more. The worst path crosses bank 2's row twice. One of its nets, a buffer
driving eight loads, on both estimates:

==============  ====  ========  ==================  =====================
Net             Pins  HPWL um   Placement est. pF   Global-route est. pF
==============  ====  ========  ==================  =====================
net42755        9     369       0.089               0.682
==============  ====  ========  ==================  =====================

The memories block Metal1 to Metal4 and Metal5 runs east to west, so a net between the central
channel and channel A or B crosses a bank row only through a gap between memory columns. The
placer reads half-perimeter length and does not see this. Over the whole route-01 database, the
route guides add up to 15.9 m against 7.5 m of half-perimeter, and 963 nets exceed 1.5 times their
half-perimeter plus 100 um by more than 500 um (566 by more than 1 mm). The largest are nets of
370 to 1,250 um half-perimeter with 4.4 to 5.5 mm of guides, a clock net of the register tree among
them (``clknet_7_80_0_clk_regs``, 468 um and 4.5 mm). Repeaters that the slew repair puts on such a
net stand on the detour, 580 um away from both ends in one case. Global routing needed 22 of its
30 extra iterations to clear overflow, which points to the gaps as the narrow part.

Setup repair at global route
----------------------------

The second run read global-route parasitics first, then repaired slew and load, then setup on 30%
of the failing endpoints with the clock-gate enables set aside as after the tree::

    worst slack max -11.883
    tns max -18796.3
    [INFO RSZ-0094] Found 3505 endpoints with setup violations.
           0* | ... |   -3.802 |    -1856.2 | ... | g_bank\[0\].u_bank.u_instance.u_macro/A_DIN[1]
        1590* | ... |   -2.583 |    -1373.3 | ... | u_ready_queue.order\[176\]$_DFF_P_/D

======================================  ============  ============
Point                                   WNS (ns)      TNS (ns)
======================================  ============  ============
After the tree, placement parasitics    -0.293        -0.6
Global route, before repair             -11.883       -18,796
After slew and load repair              -3.802        -1,856
Setup repair, best of 1,590 moves       -2.430        -1,354
======================================  ============  ============

The setup repair spent 45 minutes on moves that traded the worst slack back and forth between
-2.43 and -2.67 ns and was stopped there. Sizing and buffering cannot take back a detour of several
millimetres, so the repair after global routing is not the fix.

Decision
--------

Repair after global routing is not the fix. The committed hook stays as in route-01, so that the
routed database of route-02 can be rebuilt, and the cause is taken up in placement (place-07).

Not run
-------

Hold repair, the second slew repair and the antenna repair of the second run did not run. The
demand through each gap was not counted.
