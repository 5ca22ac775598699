logic-01: sign-off's logic checks on the clock-tree netlist
===========================================================

With no routed database yet, sign-off's logic checks were run on the cts-04 database in place of
``6_final.odb``, from a copy of ``signoff/yeovil_tsu.toml`` that named it (not committed). They
read the netlist only, so their verdicts carry over to the routed design as long as routing and
its repairs change no logic.

::

    PASS  size         2 of 2 items passed, 32 s
    FAIL  structure    5 of 6 items passed, 40 s
            fail unread_input: 17 unread inputs not listed under [[allow]] what = "unread_input": cmp_data[15], ...
    PASS  equiv        6 of 6 items passed, 96 s
            note: compared only with scan_en = 0, test_mode = 0
    PASS  crossings    12 of 12 items passed, 146 s
    PASS  rtl          7 of 7 items passed, 1194 s

The synthesized netlist holds 119,208 cells, 56,492 of them logic cells once buffers and ties are
set aside, against the planned 64,000. The unread inputs are the reserved bits 31 to 15 of
``cmp_data``, now listed under ``[[allow]]``; structure then passed 7 of 7 items. Crossings
passed with the ``[[crossing]]`` entries of ``signoff/yeovil_tsu.toml``, and scan paths were not
searched, since ``scan_en`` is held at 0.

Not run here: bench, coverage and mutants (run on the RTL separately), gatesim, and every
layout, decks, power, IR and timing check, which need the routed database.
