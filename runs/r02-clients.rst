r02: choice of CLIENTS
======================

The number of client contexts was set from synthesis counts, as the specification's sizing rule asks: the value from 20 to 32 whose count comes nearest the planned 50,000 placed instances.
Every count below is from the project's synthesis rule (slow corner, registers kept by name), with macros apart.

================================================= ========= ========== ===========
RTL                                               CLIENTS   cells      registers
================================================= ========= ========== ===========
first full RTL (r03)                              32        256,814    65,639
queue manager and encapsulator reworked           20        156,799    45,620
the same RTL                                      32        207,461    60,950
================================================= ========= ========== ===========

No value in the range comes near 50,000, and every count grows with CLIENTS, so CLIENTS is 20, the nearest.
The function is whole at 20: tributary IDs stay five bits wide, and IDs 20 to 31 are discarded and counted at ingress and answered with idle frames at egress.

The size is set by the 128-bit data path rather than by the contexts.
At 20 clients the largest parts are the queue manager (about 58,700 cells alone, 17,300 registers: eight write queues, admission, read queues and length queues) and the encapsulator (about 51,600 cells alone, 16,800 registers, of which 10,240 hold one first word and three body words for each tributary).
The sign-off size bar is 1.5 times the locked 100,000 cells, so the block at 156,799 is over it by 4.5% and stands open in the pending list.

The counts at 32 were made in a scratch copy of the tree with only the package constant changed.
