Mutation check of the bench for 1.2
===================================

The sign-off's mutation check draws 30 mutants over all modules and 20 in
control logic. On the bench of release 1.1 it caught 27 of 30 and 18 of 20
(``signoff run --only mutants``, output ``build/h_mutants``), so five mutants
survived. Two of them had no bench run that reached them and are now caught
by new parts of existing runs. The bench keeps its twelve runs, the most that
the design check allows, and all twelve together simulate in about 5 s.

============ ============================================= ==========================
Mutant       Line and change                               Result on the 1.2 bench
============ ============================================= ==========================
2            ``rtl/replay_seq.sv:105``, ``take`` stuck at   survives; equal outputs
             1 as the condition that loads ``kind``         proved (1-induction)
10           ``rtl/reg_ring.sv:240``, ``a_pos == 3'd0``    survives; equal outputs
             stuck at 1 in the byte written to ``hold``     proved under the
                                                            interface's rule of one
                                                            frame held (1-induction)
15           ``rtl/sram_64x256.sv:17``, ``we_in`` of        survives; no word read
             ``u_tx_e.u_txbuf.u_sram`` stuck at 1           twice without a write,
                                                            proved (1-induction)
102          ``rtl/rx_unpack.sv:85``, ``take`` of           caught by ``ports``
             ``u_unpack_w`` at 1 in the cycle that ends a
             packet, which drops the next header
107          ``rtl/ts_aligner.sv:372``,                     caught by ``races``
             ``overflow_confirmed`` of ``u_align_e`` stuck
             at 0 in ``retry``
============ ============================================= ==========================

With the new parts the check catches 27 of 30 and 20 of 20 (output
``build/h_mutants2``). The draw did not change.

New bench parts
---------------

The ``ports`` run now passes 13 finals back to back through the east receive
port of member node 3. After the last word of a packet the west unpack spends
one cycle on the end of the packet, and at some phases of the receive clock
against ``core_clk`` the next header is already waiting in that cycle.
Thirteen packets step through all of those phases, and mutant 102 loses
carrier 2's final.

The ``races`` run has a new last part in which member node 3 holds its east
link off, so that two COMBINE packets fill the east packet buffer. The third
partial then starts as a cut-through without room and overflows the remote
FIFO, and it must leave from the align bank once the link runs again
(*Bingol-URC specification*, Memories). Mutant 107 never sends it.

The expected packets of both parts come from the reference model.

Survivors
---------

Mutant 2 loads ``kind`` in every cycle of the replay clock. The copy differs
from the original only while the sequencer is idle or in a cycle that takes a
new request, and a take replaces everything that ``kind`` feeds, so a load or
an offer within two cycles of a new request does not tell it apart. A
1-induction proof in Yosys shows that ``protection_ctrl`` with ``replay_seq``
gives the same outputs in every cycle with and without the mutant. It includes
the replay clock gate and starts from zeros, with ``scan_en`` at 0 and no core
reset shorter than two cycles, which the reset synchroniser and pipe ensure.

Mutant 15 writes the east packet buffer at every read. It overwrites only a
word that has just been read out. A second 1-induction proof shows that the
east combiner and transmit port never read a buffer word twice without
writing it in between, at any address, with both clock gates and the FIFO
state free. That the extra writes then change no output follows from the
proof but is not itself part of the tool run.

Mutant 10 marks every held byte of the register ring as the first byte of a
frame. It shows only when two frames are held behind a pending response and
a second request is taken while the hold drains. The interface allows one
frame behind a pending response and one request outstanding (*Bingol-URC
interface*, Register ring and Requests that meet), so no bench case within
the specification reaches it. A third 1-induction proof shows that
``reg_ring`` gives the same outputs with and without the mutant when at most
one frame begins to arrive while a response is pending. The rule is stated on
two internal signals (the response pending and the position of the input
byte), as the documents word it, not on the ports alone. Without it, a
45-step check from zeros finds outputs that differ from step 27: eight bytes
back to back while a response is pending, then a second request.

The three proofs are our own equivalence runs, not the check's, and the check
still counts mutants 2, 10 and 15 as survivors, because its own proof gives up
after about a minute. ``make mutant-proofs`` runs the three proofs and a sanity
case for each, in which a wrong mutant must fail to prove (115 s, MUTANT
PROOFS PASS). ``make mutant-proofs-bad`` gives every proof the wrong mutant
and expects the script to fail. CI runs both.
