Single-port derivative: west end against the B revision's
=========================================================

Run ``sp-eq-modules`` is ``make sp-eq-modules`` (``tools/sp_eq_modules.sh``)
on the block's tree of commit ``a710a67``. The block's west end differs
from the B revision's only in the format field of ``ID``, which reads 4
instead of 1 (0x4420 against 0x1420). The script synthesizes
``build/sp/src/rtl/west_end.sv`` alone, with every register kept in its own
polarity and no inferred clock gates. It writes two references from the B
sources, one with the format field set to 4 and one unchanged as a control,
and proves the netlist against each with the equivalence checker. Both
proofs run on the core clock from a reset of four cycles, with ``scan_en``
held at 0 and two threads. The script fails when either ends with another
exit code than expected. The whole run took 2 seconds.

===========  ==================================  ==========  ==================
Job          Reference                           Expected    Result
===========  ==================================  ==========  ==================
west_end     B west end with the format field    equivalent  equivalent, exit 0
             at 4
west_end_b   B west end unchanged (control)      differs     differs, exit 1
===========  ==================================  ==========  ==================

Lines from the script::

    eq_modules: synthesizing west_end
    eq_modules: job west_end, west_end_format4.sv against west_end, expecting exit 0
    eq_modules: job west_end ended with exit 0 as expected: PASS
    eq_modules: job west_end_b, west_end_b.sv against west_end, expecting exit 1
    eq_modules: job west_end_b ended with exit 1 as expected: PASS

In the control, the checker's suspects lie at the data of ``regbus_out``
bits 12 and 14, the two bits of the format field in which 4 differs from 1.

Not checked: the scan mode, since ``scan_en`` is held at 0. The other
changed modules (the SRAM wrapper, port, writer, lane and framer) change
the lane's cycle behaviour and are held by the bench, not by this proof.
