R4: revision B hold uncertainty against the locked limits
=========================================================

A review case (DR-12 in the design review) held that revision B's 60 ps hold
uncertainty could not override the 40 ps of the locked limits, which give
clock ``*`` an uncertainty of [0.04, 0.225] ns in every mode. In sign-off a
named clock entry that follows the catch-all entry tightens it instead of
being ignored.

We checked this with an early sign-off run of a configuration that includes
the locked limits and adds the revision B entries (``tests/cases/
revb_uncertainty_probe.toml``: clock ``clk`` at [0.06, 0.225] ns, maximum
transition 0.6 ns), run on the R3 placement with revision A's constraints
(``make revb-probe``). The sdc check must fail, and did::

   FAIL  sdc          18 of 22 items passed, 68 s
           fail uncertainty/func: clk hold: 0.04 ns (above 0 and at least 0.06)
           fail limits/func: set_max_transition: 1 (at most 0.6)
           fail uncertainty/shift: clk hold: 0.04 ns (above 0 and at least 0.06)
           fail limits/shift: set_max_transition: 1 (at most 0.6)

So revision B's own configuration will enforce 60 ps and 0.6 ns, and the case
does not hold. The same run on the revision A configuration passes sdc
(22 of 22).
