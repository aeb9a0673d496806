Mutant proofs with more time
============================

Survivors 8, 21 and 26 are argued in ``function_4`` to change no output,
but the mutant check's equivalence proof had not decided them within its
time. This run gave every tool sixteen times its time-out (a copy of the
configuration with ``patience = 16`` in place of 4, not kept) and ran
``signoff run ... --only bench,mutants -j 4`` on the frozen RTL and the
bench of ``function_4``::

   PASS  bench        18 of 18 items passed, 38 s
   PASS  mutants      2 of 2 items passed, 416 s
     note: survivor 8 (all): rtl/ax_cm_blockage.sv:231: ...search_state[0] stuck at 0 ...
     note: survivor 21 (all): rtl/ax_async_fifo.sv:108: '~wr_full' stuck at 1 ...
     note: survivor 26 (all): rtl/ax_conn_manager.sv:459: '!req_pending[p]' stuck at 0 ...
     note: survivor 95 (control): rtl/ax_cfg_regs.sv:181: u_cfg.perform_q inverted ...
     note: survivor 105 (control): rtl/ax_conn_manager.sv:342: '!path_stop[s]' stuck at 1 ...
   all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The same five survive, with the same figures, so
the longer time-out decided none of the three proofs, and the
configuration keeps a patience of 4. The survivors and the reasons why no
test of the interface can catch them stay as ``function_4`` gives them.
