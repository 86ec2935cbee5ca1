rtl-1: the rtl check's register pairing
=======================================

route-3's ``rtl`` check failed on a netlist that ``equiv`` had proved equal to the synthesized one::

   outputs    1 of 508 outputs differ from the RTL: m_axis_cpl_tdata[41]
   registers  15619 of 27866 registers' next states differ from the RTL
   macros     492 of 2530 macro inputs differ from the RTL
   note: 238 registers of the RTL have no partner: u_wake.same_station[6], u_window.l_high[14], ...
   note: 39 registers of the final netlist have no partner: u_frame_store.read_place[0], ...

The check pairs registers by name. ORFS's synthesis already names each flop after its RTL register before
``dfflibmap``, so the names were not lost in mapping. Four synthesis steps left RTL registers without a flop of
their own:

- ``opt_merge`` folded flops with equal inputs. Two of the three regional reset pipes in ``bmu.sv`` became one,
  so the west and east resets were free inputs of the RTL side, and every register that they reset differed.
  This is the cascade behind most of the 15,619. The links' open flags and equal bits of the completion
  words were merged the same way, and ``m_axis_cpl_tdata[41]`` was driven from bit 46's flop.
- Memory inference moved the reader's ``rd_cell`` and ``rd_beat`` flops past the frame store's place ROM,
  which gave the netlist-only ``u_frame_store.read_place``.
- The FSM pass recoded the control block's ``op_state`` into unnamed flops.
- The control block stored bit 1 of each window completion, which the window tracker always sets. Synthesis
  tied it to one, and the check left the stored register without a partner.

The fix is in synthesis and one RTL line (commit 60d5090): every flop carries ``keep``
(``flow/synth_keep.tcl``, run as ``SYNTH_CANONICALIZE_TCL``), synthesis runs with ``-nordff`` and ``-nofsm``,
and the constant bit is no longer stored. Constant and unread flops are still removed.

The trial synthesized the changed sources and ran ``signoff run --only equiv,rtl`` with a scratch
configuration whose ``[files]`` named that netlist and its floorplan database, so no layout took part:

================================  ==================  ==================  ==================
Item                              route-3             keep, -nordff       commit 60d5090
================================  ==================  ==================  ==================
Flops / cells at synthesis        27,796 / 119,728    28,011 / 121,279    28,007 / 121,373
Outputs                           1 of 508 differ     pass                508 of 508 proved
Registers                         15,619 differ       2 differ            28,179 proved
Macro inputs                      492 differ          31 undecided        2,530 proved
Registers without a partner       238 / 39            2 / 2               none
Check time                        3,256 s             763 s               247 s
================================  ==================  ==================  ==================

Cell area at synthesis rose from 36,101.7 to 36,183.5 um2. On the changed RTL (function-3), ``--only
design,bench`` passed all 12 runs with the same throughput, wake and MBIST figures as before, coverage read
99.48% of lines and 99.45% of branches, and mutants 29 of 30 and 14 of 20 with the same survivors. Not run in
the trial: the flow after the floorplan and every layout check. route-5 is the pass of this synthesis.
