Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1 (pin registers on the handshake outputs
and buffers beside distant inputs), made by ``eco/rmt_eco1.tcl`` on release
1.0's final database. The cause was the views check of run S10, which found
the timing models optimistic for the hold of the reset-gated outputs::

   views_check: ss: 222 outputs have an early clock-to-output more than 5 ps below the model's single one, by up to 216.84 ps (cmd_rsp_valid)

and four inputs whose first cell stood 80 to 146 um from the pin::

   FAIL views_check: ff: input fab_req_ready[5] hold slack model 69.79 ps, flat 60.93 ps, off by 8.86 ps

Two causes lay in the design. Each of 37 outputs was a register ANDed with the
synchronized reset, so it had two clock-to-output paths and a model keeps one.
The RTL patch ``eco/rmt_eco1.patch`` gives each output a pin register that
loads its register's next value cleared by ``rst_early``, the synchronizer's
output, and moves the domain reset to a third flop behind the synchronizer, so
that ``rst_early`` is the reset of the next cycle. The patched units equal the
frozen ones at their ports in functional mode (``make eco1-proof``, decided by
abc pdr, with planted faults caught), and the bench passes on the patched RTL
with the testbench patch, whose reset models gain the same flop. The other
185 outputs over 5 ps at SS read apart because early timing takes the low end
of the kit's pin capacitance ranges, which a model with one arc cannot carry,
so the views now include an early library for each corner. The ECO script also puts
a buffer beside each input whose first cell stood more than 40 um from its
pin, the distance at which the wire's Elmore delay reaches half the 5 ps bar.

Run S11
-------

@S11_RUN@

Before and after
----------------

@BEFORE_AFTER@

Frozen figures
--------------

@FROZEN@

What was not run or did not pass
--------------------------------

@NOT_RUN@
