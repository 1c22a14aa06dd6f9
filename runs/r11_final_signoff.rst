.. ==============================================================================
.. r11_final_signoff.rst : whole sign-off after the new section tests
.. ==============================================================================

==================================================
Run 11: whole sign-off after the new section tests
==================================================

After run r09 the sections run gained two tests (commit 6530951): an
oversize section whose length byte comes with the next word, which
catches mutant 95 of the draw, and a second round of page exhaustion
whose surviving sections end and are written. The RTL and the layout are
those of runs r08 and r09. The whole sign-off ran at commit 6530951 as
``make signoff SIGNOFF_ARGS='-j 10'`` (17 minutes), with the own checks
after it:

::

    PASS  slack        39 of 39 items passed
    PASS  gatesim      22 of 22 items passed, 507 s
    PASS  ir           2 of 2 items passed, 754 s
    PASS  mutants      2 of 2 items passed, 822 s
    PASS  drc          3 of 3 items passed, 966 s
    PASS  lvs          14 of 14 items passed, 1008 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tsd: 30 passed; not applicable: frozen, rebuilt, levels, faults

    own checks: 7 passed, 0 failed

The 22 checks not shown passed too. Every figure equals run r09's but
the mutants: 26 of 30 over all modules (86.7%) and 15 of 20 in control
logic (75%, was 70%). The worst-path table that scripts/timing_excerpt.py
makes from this run's reports is the one in the record of run 9, line for
line.

The nine survivors are those of run 9 but mutant 95. Mutant 102 stops
the freeing of one page by an eviction; the second round of page
exhaustion did not reach that page, and it survives.
