eco-03: placement estimates for the nets that the ECO changes (trial)
=====================================================================

eco-01's worst path ran through a buffer that the ECO's own load repair had added: the new net had
no extraction, so it was timed with its pin loads alone (EST-0027) and its sg13g2_buf_1 was never
sized for the 373 fF that it drove once routed. This trial gave every net that the repairs make or
change a placement estimate on the project's parasitics, by setting the estimator's source to
placement after reading sign-off's extraction (``est::set_parasitics_src placement``), and ran the
ECO on route-05's routed database again, from the same extraction as eco-01, in a folder of its own
on 6 threads.

The first try stopped in the setup repair after it had inserted two buffers::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The second try left buffering, cloning and buffer removal out of the setup repair, so that it only
sized and swapped pins, and ran to the end (77 minutes)::

    [INFO RSZ-0038] Inserted 83 buffers in 207 nets.
           0* | ... | -2.601 | -1316.8 | -2985.8 | 3124 | u_ready_queue.g_entry\[22\].u_progress_gate.u_gate/GATE
        final | 0 | 1275 | 0 | 0 | 276 | +0.2% | -1.021 | -246.2 | -199.3 | 591 | g_bank\[3\].u_bank.u_dependency.u_macro/B_MEN
    [INFO FLW-0980] timing ECO: 2419 nets changed

Sign-off's timing groups on it (``build/signoff/e07_timing``)::

    fail setup/func/slow_1p08V_125C: -1.7967 ns (at least 0), u_ready_queue.order[383]$_DFF_P_/Q to u_ready_queue.g_entry[22].u_progress_gate.u_gate/GATE; 2927 of 21520 endpoints miss, by 1480 ns in all
    fail slew/func/slow_1p08V_125C: 66 pins over
    fail capacitance/func/slow_1p08V_125C: 42 pins over; worst fanout54316/X 507.6 fF (at most 300)

=================================  ==============  ==============
Sign-off, slow corner, func        eco-01          eco-03
=================================  ==============  ==============
Setup WNS (ns)                     -2.449          -1.797
Setup TNS (ns)                     -505.5          -1,480
Failing setup endpoints            2,134           2,927
ECO's own count at its end (ns)    -1.054          -1.021
=================================  ==============  ==============

The worst slack improved and the total became three times worse. The likely cause, which was not
traced net by net: with the source set to placement, a net whose driver the repair resizes is
estimated again from its placement in the place of its extraction, and the estimate is the lighter
one on long nets: ``_028522_``, a sg13g2_nand4_1 into a
cell 252 um away, carries 123 fF once routed (0.49 fF per um, against a median of 0.20 for such
nets). The repair therefore saw its own moves as better than they were, and the ECO's count of 591
failing endpoints became 2,927 at sign-off. The approach was dropped. eco-04 keeps sign-off's
extraction for every net that existed before the ECO and gives only the new nets a wire load.
