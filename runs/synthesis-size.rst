Synthesis size at the first full-size synthesis
===============================================

The first synthesis with every unit and all 21 macros in place came out at about three times the cell count
that the requirements estimate (about 50,000) and above the planned size in the locked limits (100,000).

Runs
----

Each run is ORFS synthesis (``make synth``) with the settings of ``flow/config.mk``, abc's speed script, RVT,
LVT and SLVT cells, and ``DFFHQx4`` barred.

===========  ===========  ===============  ===========  ==========  ===========  ==================================
Run          Commit       ``STAGE_DEPTH``   Cells        Area um2    Flip-flops   Note
===========  ===========  ===============  ===========  ==========  ===========  ==================================
synth-1      b7a71c2      4                164,035      39,937      27,108       first full synthesis
synth-d2     cae9f6d      2                163,207      39,679      25,366       one read register after the bank
                                                                                 select, retry-count shadow
synth-d4     cae9f6d      4                170,183      40,584      26,944       as synth-d2
===========  ===========  ===============  ===========  ==========  ===========  ==================================

The tool's lines (synth-d2, ``synth_stat.txt``)::

   163207 3.97E+04 cells
        3    1.137   DFFASRHQNx1_ASAP7_75t_R
    25363  7.4E+03   DFFHQNx1_ASAP7_75t_R
      570  149.591   ICGx1_ASAP7_75t_R
   Chip area for module '\bmu': 39678.995060

Of the 163,207 cells, 22,458 are SLVT (13.8%), 2,693 LVT and 138,035 RVT.

Cause
-----

Per unit, mapped alone with yosys and abc on RVT cells (commit cae9f6d), the cells go to the per-queue state
that the plan keeps in flops: the expected SN of every TID in the ingress (30,400 cells, 6,114 flops), the
complete-MPDU counts and queue flags in the linker (26,100 cells, 3,822 flops), and the window-start, owner,
retry and in-flight shadows in the window tracker (25,300 cells, 7,972 flops). The wake steering took 9,100,
the frame store 9,100, each egress 3,700 at depth 4, each event receiver 1,900, the control block 3,800 and
the reader 3,400.

``STAGE_DEPTH`` moves the count by about 3,500 cells a step of 2 (three egress FIFOs of 256-bit beats), so no
depth from 2 to 8 comes near 50,000. Depth 2 is the nearest.

Fixes that followed
-------------------

- One frame-store read register after the bank select instead of one per bank (1,280 flops fewer).
- The steering selects eligibility bits per TID instead of the window start and in-flight count of all eight
  TIDs of a station on every link; those come with the claim.
- Large per-queue arrays lose their synchronous reset, which costs a gate a bit in ASAP7, and are written by
  the initialization sweep instead.

The figures after these changes are in the run table.
