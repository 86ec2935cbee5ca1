route-2: the first whole pass, on place-5's placement
=====================================================

The frozen RTL (commit 02da3e1) taken from placement to the final database, GDS and sign-off. The run starts
from place-5's placement (``3_1_place.odb``, the end of its func session) with the power grid rebuilt to the
four-cut supply stacks of ``flow/pdn.tcl`` (``pdngen -ripup`` and the committed grid definition, in a scratch
session; ``runs/place-6.rst`` gives the reason). Its collar channels are therefore 10 um wide, as in place-5;
the flow now makes them 16 um, and place-6 places the same RTL on that floorplan. Every later stage ran the
committed scripts, one session each, 8 threads, with the commands of ``flow/flow.mk``; the commit of each
script is given with its stage.

Placement and scan
------------------

``flow/repair_mbist.tcl`` (commit fdedbd5), on the rebuilt database::

   place: mbist_slow setup WNS -21.1 ps, hold WNS 16.7 ps
   place: mbist_fast setup WNS 216.5 ps, hold WNS 4.9 ps

``flow/scan_stitch.tcl`` stitched 27,793 scan flops into 16 chains of 1,737 to 1,738 flops.

Clock tree
----------

``flow/cts.tcl`` ran three times. The first two stopped in legalization after hold repair:

=======  ============================================  ==============  =============  ===============
Commit   SRAM clock buffers fed from                   Frame-store     Hold buffers   Result
                                                       input hold at
                                                       FF (worst)
=======  ============================================  ==============  =============  ===============
fdedbd5  the net above the nearest register leaf       not reported    18,870         DPL-0036
e30228f  three levels above the nearest register leaf  -105 ps         14,852         DPL-0036
88cf441  one level above the bank's write gate         +35 ps          see below
=======  ============================================  ==============  =============  ===============

The frame-store macros' write data and row come from registers behind their bank's write gate, whose branch
of the tree is shallower than the ungated leaves, so a macro clocked at the leaves' depth, or even three levels
above it, was clocked after those registers. The macros need 50 ps of input hold. At commit fdedbd5 3,487
endpoints were short, by up to 123 ps after the tree, nearly all of them the frame-store macros' 278 inputs
each; their hold buffers filled the 10 um collar channels and legalization failed. Fed from one level above the
bank's write gate, every frame-store macro's inputs had 35 to 54 ps of hold slack after the tree. The scan
inputs were left to the shift session in all three (``leave_scan_inputs_to_shift``).

The third run's sessions (``flow/clocked.tcl`` lines, placement parasitics, propagated clocks; setup repair on
the worst 10% of the failing endpoints, hold to 10 ps beyond the SDC)::

   timing: 4_1_cts_tree func setup slow WNS -391.3 ps TNS -96156.4 ps, hold fast WNS -83.0 ps TNS -83940.8 ps
   timing: 4_1_cts func setup slow WNS -40.9 ps TNS -3458.6 ps, hold fast WNS 10.0 ps TNS 0.0 ps
   timing: 4_1_cts mbist setup slow WNS -148.8 ps TNS -4454.8 ps, hold fast WNS -87.7 ps TNS -51836.6 ps
   timing: 4_2_cts_mbist mbist setup slow WNS -28.6 ps TNS -473.8 ps, hold fast WNS 10.0 ps TNS 0.0 ps

=============================  ==========  ==========
Session                        cts-1       route-2
=============================  ==========  ==========
func hold endpoints            9,871       2,061
func hold buffers              18,658      1,253
func hold WNS after (ps)       -53.4       +10.0
func setup WNS after (ps)      -368.2      -40.9
mbist hold buffers             not run     44
=============================  ==========  ==========

The func session took 35 minutes, the mbist session 45. With the frame-store macros clocked ahead of their
write registers and the scan inputs left to shift, func hold repair needed 1,253 buffers, against 18,658 in
cts-1; and the read path, which starts at the macro clock, gained the time that the tree had taken from it
(func setup WNS -40.9 ps after repair, against -368.2 ps). The mbist session's worst endpoint before repair was
a frame-store macro's address pin (``u_frame_store.g_bank[2].u_half_hi.u_macro/addr_in[2]``, -148.8 ps): in
mbist mode the address comes from the MBIST controller, and the earlier macro clock takes from that path what
it gives the read path.

The register-to-clock-gate skew is unchanged by this (``report_clock_skew`` after the tree, SS)::

    644.69 source latency u_frame_store.read_valid_d2$_SDFF_PN0_/CLK ^
   -324.44 target latency u_frame_store.u_east_gate.u_icg/CLK ^
    328.47 setup skew

The shift session (``flow/repair_mode.tcl``, commit fdedbd5) freed ``test_scan_en``, ``test_mbist_en`` and
``test_mode`` and buffered their nets (2,754 buffers in 47 nets). Before that its hold was -36.5 ps (TNS
-0.27 ns); after it, the hold repair found 8,213 endpoints below its 10 ps margin, worst -109.9 ps at a scan
input (``u_linker.forward_tails_fields[1]$_DFF_P_/SI``, TNS -51.3 ns), and printed no progress line in the
81 minutes before it was stopped. Why the enables' buffering moved the scan inputs' hold by 73 ps was not
found. The pass went on from the mbist session's database, so the shift mode has no repair session of its
own: its scan-input hold is repaired only by the global-route stage's hold repair, which runs in func with
the scan-input checks in place, and the ``test_mode`` and ``test_clk`` nets are not buffered.
