Minimum port budgets of the partitions
======================================

Until these runs each partition's constraints set a minimum input and output
delay of 0 ps on every port, counted from the mean clock arrival at its
registers, so each partition inserted its own hold buffers at its inputs as
if the top could bring new data at the mean clock edge. In release 1.1 this
left 544 hold buffers at each engine's input ports and 820 at dispatch's. The
top brings its data later than that, so the runs below derive each group's
minimum input delay from the top's own arrival at FF, set it in the
constraints and rebuild every level with it. The derivation is given in the
specification, section "Port budgets".

Derivation (run budget-derive)
------------------------------

``make flat-timing`` now writes ``MODE-CORNER.pins.txt`` beside its summary,
and ``scripts/port_budgets.py`` reads it. For release 1.1 the folder
``build/release-1.1`` links the partition folders and the top's
``final.def`` and ``views`` of a ``make signoff`` of commit dfa2e97, with
dispatch taken from the ECO. The run was:

.. code-block:: sh

   make flat-timing-func-fast flat-timing-shift-fast BUILD=build/release-1.1 NUM_THREADS=4
   python3 scripts/port_budgets.py build/release-1.1/crypto_tile/flat build/budget-2/flat

where ``build/budget-2/flat`` is a copy of ``build/crypto_tile/flat`` after
run budget-2. Lines from its output:

.. code-block:: text

   allowances: launch clock at least 20 ps before the mean, later layout 20% of the route and at least 5 ps, rounded down to 5 ps, never below 0 ps
   session_dispatch shift ingress (input): binding u_dispatch/in_sb[5] in build/budget-2/flat, launch clock -20.0 (measured -14.6), clock to output 41.2, route 29.9, derate 19.6, layout 6.0; ... outside 25.5 ps, -min 25 ps
     outside by layout: build/release-1.1/crypto_tile/flat 28.4 ps, build/budget-2/flat 25.5 ps
   session_dispatch shift reset (input): binding u_dispatch/rst_n in build/budget-2/flat, launch clock -20.0 (measured -14.8), clock to output 33.9, route 61.4, derate 19.6, layout 12.3; ... outside 43.4 ps, -min 40 ps
     outside by layout: build/release-1.1/crypto_tile/flat 198.4 ps, build/budget-2/flat 43.4 ps

The script was seen to fail on bad input, each time with exit status 1:

.. code-block:: text

   port budgets: FAIL: build/bad-input/func-fast.pins.txt:1002: unparsed line: input u_engine_0 req_valid n/a u_dispatch/...
   port budgets: FAIL: missing or empty report build/bad-input/shift-fast.pins.txt
   port budgets: FAIL: no instance of cipher_engine

The minimums went through three rounds. Budget-1 took only a 5 ps
allowance for a later layout of the top, and its rebuilt top brought
``scan_en`` to the engines through a route 16% shorter than release 1.1's, so
budget-2 took a fifth of each route. Budget-2's rebuilt top brought ``rst_n``
to dispatch through 61 ps of route where release 1.1 had 253 ps, because the
reset and ``scan_en`` nets are buffer trees that each layout of the top builds
anew, so budget-3 takes the least figure over both layouts. Budget-3's
minimums are the committed ones.

.. list-table:: Minimum input delays by round, in ps (outputs stay at 0 ps)
   :header-rows: 1

   * - Group
     - budget-1
     - budget-2
     - budget-3
   * - engine response credit
     - 25
     - 25
     - 25
   * - engine reset
     - 130
     - 105
     - 70
   * - engine ``scan_en``
     - 165
     - 130
     - 90
   * - dispatch ingress
     - 30
     - 25
     - 25
   * - dispatch request credits
     - 5
     - 5
     - 5
   * - dispatch done
     - 10
     - 10
     - 10
   * - dispatch reset
     - 240
     - 195
     - 40
   * - dispatch ``scan_en``
     - 315
     - 245
     - 245
   * - engine request and scan inputs, dispatch scan inputs
     - 0
     - 0
     - 0

Builds
------

Each build ran ``make engine-final dispatch-final``, ``make engine-views
dispatch-views``, ``make top-final top-views``, the parasitics of every level,
``make cell-kinds`` and ``make flat-timing``, all with ``NUM_THREADS=4
VIEW_THREADS=4``, in a build folder of its own. Budget-0 is commit 79a1746
of the main line, with 0 ps minimums, built the same way for comparison.

Budget-3's engine came out identical to budget-2's (the same ``final.def``),
yet its top differed widely, so the top's own hold buffer count moves with
the layout far more than with the budgets. Budget-3's engine then failed
sign-off's port buffer check at ``scan_en``: the port buffering at placement
passes a port that case analysis holds constant, and in budget-0 two hold
buffers of the shift-mode repair stood in front of ``scan_en``, which the
90 ps minimum removed. ``flow/place.tcl`` now frees ``scan_en`` from case
analysis for the port buffering, and budget-4 is budget-3's constraints with
that change.

.. list-table:: Hold buffers from ``make cell-kinds``
   :header-rows: 1

   * - Run
     - Engine, at input ports
     - Engine, all
     - Dispatch, at input ports
     - Dispatch, all
     - Top, at input ports
     - Top, all
   * - release 1.1 (signoff-make-5)
     - 544
     - 2,001
     - 820
     - 2,055
     - 616
     - 1,041
   * - budget-0
     - 544
     - 2,001
     - 736
     - 1,949
     - 922
     - 1,329
   * - budget-1
     - 541
     - 1,925
     - 493
     - 1,527
     - 586
     - 1,010
   * - budget-2
     - 541
     - 1,925
     - 567
     - 1,596
     - 583
     - 804
   * - budget-3
     - 541
     - 1,925
     - 568
     - 1,598
     - 961
     - 2,446
   * - budget-4
     - 550
     - 849
     - 451
     - 1,584
     - 557
     - 2,323

Against budget-0, the budgets took 285 hold buffers off dispatch's input
ports (736 to 451). The engine's input ports kept theirs (544 to 550),
because its request and scan inputs, which carry nearly all of them, get no
budget. The other counts moved with the layouts rather than with the
budgets: budget-4's engine has 128 hold buffers at its SRAM inputs where
budget-3's identical constraints gave 1,163, after the ``scan_en`` port buffer
changed its placement, and the top's own count ranged from 804 to 2,446
between runs whose partition views hardly differed.

Timing views
------------

The Liberty view of each partition at FF carries its hold requirement at
every input as a hold arc against its clock pin. Against each view's mean
register latency, the worst arc of each group grew from budget-0 to
budget-4 by about the budget, less the hold slack that the partition keeps
behind that group:

.. list-table:: Worst hold arc at FF against the mean register latency, in ps
   :header-rows: 1

   * - Group
     - Minimum
     - budget-0
     - budget-4
     - Growth
   * - engine request
     - 0
     - -19.6
     - -18.2
     - +1.4
   * - engine response credit
     - 25
     - -26.5
     - -1.1
     - +25.4
   * - engine reset
     - 70
     - -22.0
     - +24.1
     - +46.1
   * - engine scan inputs
     - 0
     - -22.6
     - -19.4
     - +3.3
   * - dispatch ingress
     - 25
     - -9.7
     - +10.0
     - +19.7
   * - dispatch request credits
     - 5
     - -18.0
     - -3.8
     - +14.2
   * - dispatch done
     - 10
     - -13.7
     - +4.4
     - +18.1
   * - dispatch reset
     - 40
     - -18.2
     - +5.3
     - +23.5
   * - dispatch scan inputs
     - 0
     - -14.6
     - -11.9
     - +2.7

The views have no arc at ``scan_en``, because they are written from the
functional constraints, which hold it at 0.

Timing at FF
------------

The flat timing of budget-4 met hold at FF with 4.1 ps, inside dispatch,
where the top on the views has 8.2 ps, and it met setup at SS in both modes
(+49.6 ps functional). Budget-0 had missed setup at SS by 1.8 ps at five
endpoints in flat timing, budget-3 by 3.4 ps at one; these misses belong to
the top's layout, which the runs did not hold fixed.

At every group with a minimum above 0 ps, the top of budget-4 brought its
data at least as late as the minimum, with the margin below (the sum of the
derivation without the later-layout allowance, less the minimum), except at
the engine's reset, where it came 4.7 ps sooner. Hold there was still met
with 67.8 ps in flat timing, because the engine's own reset path keeps more
than its minimum asks.

.. list-table:: Top of budget-4 at FF in the shift mode, in ps
   :header-rows: 1

   * - Group
     - Minimum
     - Top's delivery less the minimum
     - Flat hold slack at the group
   * - engine response credit
     - 25
     - +20.0
     - 57.1
   * - engine reset
     - 70
     - -4.7
     - 67.8
   * - engine ``scan_en``
     - 90
     - +96.1
     - 192.1
   * - dispatch ingress
     - 25
     - +6.1
     - 46.4
   * - dispatch request credits
     - 5
     - +5.5
     - 36.0
   * - dispatch done
     - 10
     - +8.2
     - 34.4
   * - dispatch reset
     - 40
     - +28.4
     - 96.9
   * - dispatch ``scan_en``
     - 245
     - +107.2
     - 435.0

Sign-off timing
---------------

Each level of budget-4 was judged with ``signoff run signoff/LEVEL.toml
--only timing -j 2 --out build/so-LEVEL-timing``. Every level passed all
eight timing checks (SIGNOFF PARTIAL, since the other checks were not run).
Port slack comes from ``scripts/port_slack.py``, and the top's slack at the
partition pins from ``scripts/port_slack.py --partition-pins``.

.. list-table:: Sign-off timing of budget-4, in ps
   :header-rows: 1

   * - Level
     - Setup, SS
     - Hold, FF
     - Tightest port hold, FF
   * - ``cipher_engine``
     - +57.7
     - +6.2
     - scan inputs 16.6, request 17.1, response credit 23.0
   * - ``session_dispatch``
     - +75.7
     - +5.7
     - request credits 6.4, done 6.8, scan inputs 8.1, ingress 14.8
   * - ``crypto_tile``
     - +188.5
     - +6.5
     - ingress 8.4, scan inputs 10.6, egress credit 12.1; at the partition pins, scan inputs 13.3 (engines) and 10.6 (dispatch)

Dispatch's request credits and done inputs now keep 6.4 and 6.8 ps of hold
at FF against 15.5 and 14.2 ps in release 1.1, and its ingress 14.8 ps
against 3.0 ps, because each now repairs against its minimum rather than
against 0 ps. The engine's first run of budget-3 failed the electrical
check, ``port_buffers: 1 ports meet logic with no buffer or pad between:
scan_en``, which the ``scan_en`` port buffer of budget-4 cleared.

Not checked
-----------

The runs timed only. Budget-4 was not taken through the rest of sign-off,
the scan shift simulation or the bus plan check, and the top's own flow was
not held fixed between runs, so its hold buffer counts and flat setup margin
vary from run to run by more than the budgets move them. The reset and
``scan_en`` minimums rest on two layouts of the top's trees, and the third
(budget-4) brought the engine's reset 4.7 ps sooner than its minimum.

Check of release 1.2's top (run check-budgets-1)
------------------------------------------------

``make check-budgets`` now holds the top as built to the committed minimums,
under ``make signoff`` after flat timing. It reads each group's minimum from
the partitions' constraints in both modes, checks that the sign-off
configurations give the same, and compares it with the group's sum from
``scripts/port_budgets.py`` before rounding, in both modes at SS and FF. In
this first version a group whose minimum is 0 ps was printed but not judged;
the check now judges every group (``runs/grade_900.rst``, "Port budgets at
900 MHz"). The run read the flat timing of release 1.2's
signoff-make-6 layouts, with ``build/signoff-make-6`` linked to that run's
build folder. The constraints were those of the 1,111 ps clock, whose
minimums are still release 1.2's.

.. code-block:: sh

   make check-budgets BUILD=build/signoff-make-6

It failed with exit status 1 on the three groups of design review row 49, at
FF in both modes, and met every minimum at SS. Lines from its output:

.. code-block:: text

   budget check: session_dispatch func: 10 groups, minimums of constraints/session_dispatch.func.sdc agree with signoff/session_dispatch.toml
   cipher_engine func fast response credit (input): delivered 22.1 ps at u_engine_1/rsp_credit, minimum 25 ps, margin -2.9 ps, SHORT
   session_dispatch func fast ingress (input): delivered 24.4 ps at u_dispatch/in_data[118], minimum 25 ps, margin -0.6 ps, SHORT
   session_dispatch func fast request credits (input): delivered 5.3 ps at u_dispatch/req0_credit, minimum 5 ps, margin +0.3 ps, met
   session_dispatch func fast scan enable (input): delivered 166.4 ps at u_dispatch/scan_en, minimum 235 ps, margin -68.6 ps, SHORT
   session_dispatch func slow scan enable (input): delivered 299.8 ps at u_dispatch/scan_en, minimum 235 ps, margin +64.8 ps, met
   port budgets: FAIL: 6 groups delivered under their minimum: cipher_engine func fast response credit, session_dispatch func fast ingress, session_dispatch func fast scan enable, cipher_engine shift fast response credit, session_dispatch shift fast ingress, session_dispatch shift fast scan enable

.. list-table:: Top of signoff-make-6 against the committed minimums, in ps
   :header-rows: 1

   * - Group
     - Minimum
     - Sum at FF
     - Sum at SS
   * - engine response credit
     - 25
     - 22.1
     - 39.3
   * - engine ``scan_en``
     - 90
     - 119.8
     - 223.0
   * - dispatch ingress
     - 25
     - 24.4
     - 46.5
   * - dispatch request credits
     - 5
     - 5.3
     - 34.0
   * - dispatch done
     - 5
     - 12.5
     - 12.9
   * - dispatch ``scan_en``
     - 235
     - 166.4
     - 299.8

Dispatch's request credits meet their minimum at FF by only 0.3 ps. The
check was also seen to fail, with exit status 1, on scratch copies of the
reports and files, each with one fault:

.. code-block:: text

   port budgets: FAIL: missing or empty report .../missing/shift-slow.pins.txt
   port budgets: FAIL: .../unparsed/func-slow.pins.txt:1735: unparsed line: input u_engine_2 req_data[127] n/a ...
   port budgets: FAIL: session_dispatch done: no pin in .../nogroup/shift-fast.pins.txt
   port budgets: FAIL: session_dispatch shift done: .../signoff/session_dispatch.toml gives done_ctrl[0] a minimum of 10 ps, constraints/session_dispatch.shift.sdc 5 ps
   port budgets: FAIL: .../constraints/cipher_engine.func.sdc: 0 -min lines for cipher_engine response credit (rsp_credit)
   port budgets: FAIL: .../constraints2/session_dispatch.shift.sdc:38: unparsed line: set_input_delay -clock clk -min 5 [get_ports {req*_credit}]

With copies of the constraints and configurations in which the three
minimums were lowered to 20, 20 and 165 ps, the same reports passed (exit
status 0). No minimum was changed in the project. The check has not yet run
on a layout of the top built with the 1,111 ps clock.
