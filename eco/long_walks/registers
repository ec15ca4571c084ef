# registers whose next state the patch changes (a * stands for any text); new registers are found by name
u_regs.read_hold[*  # the read mux takes LONG_WALKS at 0x0c
