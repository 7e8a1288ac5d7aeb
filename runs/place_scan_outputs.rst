Placement 1: scan ports unconstrained after stitching
=====================================================

The first placement that reached detailed placement failed the flow's own
constraint check on the placed database. The check reads the layout
constraints again and requires ``check_setup -verbose`` to print nothing.
It listed the nine ``scan_out`` ports as outputs without an output delay,
and 18 unconstrained endpoints: the nine ``scan_out`` ports and the scan
inputs (``SCD``) of the first flip-flop of each chain, for example
``u_regport.u_core_reset.stage1``. The excerpt is in
``tools/logs/place_checks.txt``.

The same check had passed on the floorplan, where ``scan_out`` was still
driven by a tie cell. Once the chains were stitched, the false paths that
the functional constraints put on ``scan_in`` and ``scan_out`` left nine
outputs without a delay and the nine first flip-flops of the chains with an
unconstrained scan input.

The fix holds ``scan_in`` at 0 by case analysis in functional mode, and the
stitching step now drives each ``scan_out`` through an AND gate with
``scan_en``, so that the port is 0 in functional mode as the RTL has it. The
layout constraints, which leave ``scan_en`` free, give the scan outputs a
quarter of the period. An intermediate version with output delays on
``scan_out`` in functional mode was rejected by the early sign-off run,
because no port budget of the specification covers those ports in that
mode, and a version with a false path to ``scan_out`` failed its checks on
the exception and on the missing output delays.

=========================================  =====================  ======================
Check                                      Before                 After (placement 4)
=========================================  =====================  ======================
Constraint check on the placed database    18 unconstrained       clean
Early sign-off, constrained and sdc        not run                pass
=========================================  =====================  ======================
