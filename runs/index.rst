Runs
====

One row per run that decided something. Times are wall-clock on the 15-core machine with other jobs running.
Timing is at SS for setup and FF for hold, from placement parasitics, with ideal clocks up to placement and
propagated clocks from the clock tree on.

===========  ==========  ===============  ===========  ============  ===========  ==========  ========  ======  ==========  ==============================
Run          Commit      Stage reached    Setup WNS    Setup TNS     Hold WNS     Overflow    DRC       Area    Cells       Record
                                          (ps)         (ns)          (ps)                               (um2)
===========  ==========  ===============  ===========  ============  ===========  ==========  ========  ======  ==========  ==============================
place-4      4dc2bd8     placement        -23.5        -0.24         -8.8         not run     not run   40,565  117,173     ``place-4.rst``
cts-1        9e80346     clock tree       -368.2       -1,343.5      -53.4        not run     not run   --      --          ``cts-1.rst``
route-1      9e80346     global route     -361.7       -1,091.2      +10.0        running     not run   --      --          ``route-1.rst``
synth-1      b7a71c2     synthesis        n/a          n/a           n/a          n/a         n/a       39,937  164,035     ``synthesis-size.rst``
synth-d2     cae9f6d     synthesis        n/a          n/a           n/a          n/a         n/a       39,679  163,207     ``synthesis-size.rst``
synth-d4     cae9f6d     synthesis        n/a          n/a           n/a          n/a         n/a       40,584  170,183     ``synthesis-size.rst``
synth-d2b    38676c9     synthesis        n/a          n/a           n/a          n/a         n/a       35,330  120,366     ``synthesis-size.rst``
synth-ci     f68da6b     synthesis        n/a          n/a           n/a          n/a         n/a       35,046  117,800     this table
gpl-ci       a926f9e     global place     -1,662.0     not read      not read     not run     not run   35,046  117,800     this table
place-3      9e80346     placement        -333.7       -1,245.6      +4.7         not run     not run   39,625  117,800     ``place-3.rst``
place-2      f68da6b     placement        -254.7       -885.9        +4.6         not run     not run   39,500  see record  ``place-2.rst``
place-1      see record  placement        -270.4       -935.7        +4.7         not run     not run   40,629  see record  ``place-1.rst``
===========  ==========  ===============  ===========  ============  ===========  ==========  ========  ======  ==========  ==============================

The mbist mode of place-1 had a setup WNS of -2,800.6 ps and TNS of -1,101.4 ns; shift met setup (+4,632.7 ps)
and hold (+21.5 ps).

synth-ci and gpl-ci are the stages that CI runs (``make gpl``), at ``STAGE_DEPTH`` 2. gpl-ci's slack is before any
repair and only guides. Its floorplan log::

   floorplan: synthesized cells 16263 um2, macros 19188 um2
   floorplan: taps 299 um2, core 320.76 x 213.84 um (68591 um2), utilization 52.1%
   floorplan: west strip 61.13 um, spine between the frame-store rows 45.84 um
   floorplan: 1693 M7 tracks reserved, pitch 0.192 um, offset 0.016 um

The floorplan check (``make check-gpl``) failed on gpl-ci's database as first written, with 224 unlegalized cells
inside macro halos after global placement alone::

   check: FAIL keep-outs: 224 cells inside a 1.08 um macro halo or a hard blockage

The stage now legalizes after global placement; on the legalized database every check passes, among them::

   check: pass keep-outs: 0 cells inside a 1.08 um macro halo or a hard blockage []
   check: pass M7 reservation: 1693 of 1693 reserved tracks blocked over the die height (pitch 0.192 um, offset 0.016 um), 0 other M7 blockages
   check: pass supply vias off the reserved tracks: 0 of 2640 M7 via pads on or beside a reserved track
   check: pass SLVT share: 17196 of 143640 cells (12.0%), limit 32.0%

``signoff run --early`` on gpl-ci's database (before the legalization step was added) passed every check it makes,
in 10 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 24 s
   PASS  exceptions   3 of 3 items passed, 603 s
   PASS  constrained  26 of 26 items passed, 604 s
   PASS  sdc          33 of 33 items passed, 605 s
   figures: timed_endpoints=86384 exceptions=17 excepted_endpoints=5144 max_delays_ns=1
