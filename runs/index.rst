Runs
====

One row per run that decided something. Times are wall-clock on the 15-core machine with other jobs running.
Timing is at SS for setup and FF for hold, from placement parasitics, with ideal clocks.

===========  ==========  ===============  ===========  ============  ===========  ==========  ========  ======  ==========  ==============================
Run          Commit      Stage reached    Setup WNS    Setup TNS     Hold WNS     Overflow    DRC       Area    Cells       Record
                                          (ps)         (ns)          (ps)                               (um2)
===========  ==========  ===============  ===========  ============  ===========  ==========  ========  ======  ==========  ==============================
synth-1      b7a71c2     synthesis        n/a          n/a           n/a          n/a         n/a       39,937  164,035     ``synthesis-size.rst``
synth-d2     cae9f6d     synthesis        n/a          n/a           n/a          n/a         n/a       39,679  163,207     ``synthesis-size.rst``
synth-d4     cae9f6d     synthesis        n/a          n/a           n/a          n/a         n/a       40,584  170,183     ``synthesis-size.rst``
synth-d2b    38676c9     synthesis        n/a          n/a           n/a          n/a         n/a       35,330  120,366     ``synthesis-size.rst``
place-1      see record  placement        -270.4       -935.7        +4.7         not run     not run   40,629  see record  ``place-1.rst``
===========  ==========  ===============  ===========  ============  ===========  ==========  ========  ======  ==========  ==============================

The mbist mode of place-1 had a setup WNS of -2,800.6 ps and TNS of -1,101.4 ns; shift met setup (+4,632.7 ps)
and hold (+21.5 ps).
