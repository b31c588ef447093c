Why the top's flow reads tex_ready short
========================================

The top's own flow times the lanes on budget views, and in release 1.2 its ECO stage read the ``tex_ready`` path 21.1 ps short at SS (``eco: after slow setup -21.11 ps``), while the flat measurement with port budgets gave the top 20.0 ps of margin there against the 15 ps that the check asks. Both readings were taken again from run r58's build, which rebuilt release 1.2 unchanged, in scratch timing sessions with the same Liberty, SPEF and SDC files. Nothing in the repository was changed by this study.

``tex_ready`` is a lane input. The top drives it from its port ``tex_ready[k]`` through the port buffer and two hold buffers, and its lane budget is 520 ps (max) and -30 ps (min) from the lane's mean register arrival.

The two readings
----------------

The flat check reads a margin, not a slack. It takes the latest arrival at the lane's pin (1033.84 ps on lane 0, from the reference register's late arrival of 571.73 ps, the 380 ps input delay and 82.11 ps of buffers and wire), subtracts the lane's mean register arrival (533.8 ps), and compares the resulting 500.0 ps with the 520 ps budget. Uncertainty is left out of that figure.

The top's flow reads the path against the view's ``setup_rising`` arc of ``tex_ready``:

.. list-table::
   :header-rows: 1

   * - point
     - time (ps)
   * - reference register ``u_ret.beat_data[63]/CLK``, late
     - 579.98
   * - input delay
     - 380.00
   * - port buffer, hold buffers and wire
     - 82.29
   * - arrival
     - 1042.27
   * - lane 0 clock pin, early arrival, one period later
     - 1262.09
   * - uncertainty
     - -28.00
   * - clock reconvergence pessimism
     - 0.00
   * - setup arc of the view
     - -214.44
   * - required
     - 1019.65
   * - slack
     - -22.62

The view's arc is 943 - 190.56 - 520 + 20 - 28 - 10 = 214.44 ps: the period, less the lane's register arrival from its clock pin, less the budget, plus the top's 20 ps margin, less the uncertainty and the 10 ps credit that the flow gives every lane input at SS.

The 41 ps between them
----------------------

.. list-table::
   :header-rows: 1

   * - cause
     - ps
   * - the view asks for 20 ps of margin, where the flat figure is the margin itself
     - -20.0
   * - the flow captures at the early arrival of the lane's clock pin (319.1 ps), the flat check at the mean (342.1 ps)
     - -23.1
   * - the credit in the view
     - +10.0
   * - the lane's register arrival in its timing view is taken at an ideal clock edge, where the top delivers a 17.6 ps slew (195.7 ps against 190.6 ps)
     - -5.1
   * - the reference register differs between the top alone and both levels together
     - -0.9 to -8
   * - clock reconvergence pessimism
     - 0.0

The sum is -39 ps against the -38.5 ps that a single timer read on both sides; the two timers differ by 2.6 ps.

Only ``tex_ready`` is this far off, because it is the only budgeted lane input in function mode that the top launches from a port. Every register-launched lane input gets 17.6 ps of clock reconvergence pessimism back for the clock path that it shares with the lane (from the PLL to the last trunk buffer), and the credit of 10 ps and those 17.6 ps cover the half spread of the lane's clock pin (23.1 ps) and the slew effect (5.1 ps). For those inputs the flow and the flat check agree within 0.6 ps once the 20 ps margin is taken out (``link_cmd*`` 20.80 against 21.38, ``link_qtr*`` 74.65 against 74.88, ``rst_n`` 75.26 against 75.88). A path from an input port has no clock path to share, so the timer gives it no such credit.

What was done about it
----------------------

The difference is left in place and is explained here. Giving the ``tex_ready`` group 17 ps of extra credit in the slow view brings the flow's reading to within 2.1 ps of the flat figure less 20 ps on all four lanes in a scratch session, with the flow the stricter. That change was not made, because it relaxes the flow's own aim on the one input whose budget has been the hardest to keep, and the flat check, which sign-off's port budget limits follow, already measures it correctly.

Two further observations from the same sessions were not traced: at FF the flow reads ``link_cmd*`` hold about 12 ps more leniently than flat timing, and at the output ports the flow reads ``tex_data*`` with +66 ps and ``tex_valid`` with +74 ps, against flat margins of 16.3 and 25.6 ps. The flat check is what the release is judged on in both cases.
