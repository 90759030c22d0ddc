Shift-mode constraints and the regional clock gates
===================================================

The shift mode's constraints held ``scan_en`` at 1 by case analysis. In OpenSTA a clock gate
whose SE is held at 1 passes no clock edge, so every flop and SRAM clock pin behind the four
regional gates (``u_cg_east``, ``u_cg_west``, ``u_cg_align``, ``u_cg_replay``) was unclocked in
the shift mode of the sign-off and of the hand-off SDC, and its shift paths were never timed.
The flow's own shift hold repair (flow/scan_repair.tcl) already frees ``scan_en`` for this
reason, so the layout was repaired for shift hold; only the checks missed it.

A single ``ICGx4_ASAP7_75t_R`` driving one ``DFFHQNx1_ASAP7_75t_R`` in ``sta`` shows the cause:
with ``set_case_analysis 1`` on SE, ``report_checks -to f/D`` finds no path and
``check_setup`` reports one unconstrained endpoint; with SE free or held at 0 the path is timed
(896.6 ps of slack at a 1 ns clock).

constraints/shift.sdc now leaves ``scan_en`` free. The mode then also times the capture paths at
the shift clock, which the functional mode covers at speed. Checked on the placed database of
3cb6252 (``make cts`` up to placement, ideal clocks), with ``check_setup
-unconstrained_endpoints`` in OpenROAD:

=========================  ==========================
Shift-mode SDC             Unconstrained endpoints
=========================  ==========================
``scan_en`` held at 1      16,320 (u_align_e 3,460, u_align_w 3,440, u_comb_e 2,856,
                           u_comb_w 2,855, u_tx_w 1,419, u_tx_e 1,419, and the rest)
``scan_en`` free           0
=========================  ==========================

Shift setup and hold on a routed database with the new constraints have not been run yet; the
next layout's sign-off times them.

Shift hold from the free scan enable
------------------------------------

The layout of the repaired RTL (run rel15a, signed off from a clone of 3f3e601 on its build
folder) was the first signed off with ``scan_en`` free in the shift mode, and shift hold failed
on the paths from the ``scan_en`` port into the scan flops' SE pins::

   fail hold/shift/SS: -0.041802 ns (at least 0), scan_en to u_history.entry_data[1][122]$_DFFE_PP_/SE; 31 of 64052 endpoints miss, by 1.047 ns in all
   fail hold/shift/FF: -0.04072 ns (at least 0), scan_en to u_history.entry_data[1][122]$_DFFE_PP_/SE; 61 of 64052 endpoints miss, by 1.373 ns in all

Those paths do not exist in a mode that only shifts, and the flow's shift hold repair
(flow/scan_repair.tcl) leaves them out. constraints/shift.sdc now holds the SE pin of every scan
flop at 1 and leaves the port and the clock gates' SE pins free, so the regional clocks still
propagate. On rel15a's final database with the flow's SPEF, in OpenROAD at SS (not the
sign-off's own extraction), 22,083 SE pins are held, ``check_setup -unconstrained_endpoints``
reports none, and the worst shift hold is +27.3 ps (``u_ingress.pin_data[108]``). The
constraint is an input of the flow's scan-repair stage, so the next layout reruns from there;
shift timing with it has not been signed off yet.
