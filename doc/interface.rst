=============================
BEREA-CPE Interface Reference
=============================

1. Ports
========

Every port is synchronous to ``clk``. Inputs are captured by a register next to the pin and outputs are driven by a register next
to the pin, with one buffer between the pin and the register. The budgets below are the outside delays in ``func`` mode, counted from
the mean clock arrival at the block's registers.

The ports are listed in the following table.

========================== ===== ===== ================================================ ==========
Port                       Dir   Width Function                                         Budget
========================== ===== ===== ================================================ ==========
``clk``                    in    1     engine clock, 1.0343 ns (func), 5.0 ns (shift)
``rst_n``                  in    1     synchronous reset, active low
``ingress_valid``          in    1     ingress beat offered                             465 ps
``ingress_ready``          out   1     ingress beat accepted when high with valid       465 ps
``ingress_start``          in    1     first beat of a record or packet                 465 ps
``ingress_end``            in    1     last beat of a record or packet                  465 ps
``ingress_config``         in    1     beat belongs to a configuration packet           465 ps
``ingress_thread``         in    4     thread tag                                       465 ps
``ingress_data``           in    128   beat data                                        465 ps
``egress_valid``           out   1     egress beat offered                              517 ps
``egress_ready``           in    1     egress beat taken when high with valid           517 ps
``egress_start``           out   1     first beat of an output record or reply          517 ps
``egress_end``             out   1     last beat of an output record or reply           517 ps
``egress_config``          out   1     beat is a configuration reply                    517 ps
``egress_thread``          out   4     thread tag                                       517 ps
``egress_data``            out   128   beat data                                        517 ps
``completion_valid``       out   1     completion word valid for one cycle              414 ps
``completion_data``        out   16    completion word                                  414 ps
``scan_enable``            in    1     scan shift enable (0 in func mode)               shift only
``scan_in``                in    8     scan chain inputs                                shift only
``scan_out``               out   8     scan chain outputs                               shift only
========================== ===== ===== ================================================ ==========

A beat moves on ingress or egress in a cycle where valid and ready are both high. The offering side must hold valid, the flags and
the data stable until the beat moves. ``completion_valid`` has no ready and is high for exactly one cycle per word.

2. Data order
=============

A 128-bit word (record beat, state word, round key, AES block) holds byte 0 of the block as FIPS-197 and the GCM specification print
it in bits [127:120] and byte 15 in bits [7:0]. Lane *k* of a word is bits [32k+31:32k], so lane 3 holds bytes 0 to 3. GHASH uses
the GCM specification's bit order, in which bit 127 of the word is the coefficient of x^0. The counter increment (inc32) adds 1
modulo 2^32 to lane 0.

3. Ingress stream
=================

3.1 Packets
-----------

Ingress carries records (``ingress_config`` = 0) and configuration packets (``ingress_config`` = 1). Each is a sequence of beats from
one with ``ingress_start`` to one with ``ingress_end``. A one-beat packet has both flags. A packet, once started, is sent whole before
the next one begins, so packets never interleave. Thread tags of 8 and above (more generally, THREADS and above) name no thread.

3.2 Records
-----------

The first beat of a record is its header. The engine itself reads only the key slot field. The other fields are read by the
microcode, and the GCM program shipped with the engine uses them as the following table gives.

========== =================================================================
Bits       Field
========== =================================================================
[15:0]     AAD length in bytes
[31:16]    payload length in bytes
[35:32]    key slot (read by the engine)
[36]       1 for decryption, 0 for encryption
[37]       1 for AES-256, 0 for AES-128
[47:40]    record tag, returned in the completion word
[127:64]   the record's 8-byte IV
========== =================================================================

The header is followed by ceil(AAD/16) AAD beats and ceil(payload/16) payload beats, the last beat of each part padded with zero
bytes. A decryption record ends with one more beat that holds the expected tag. The GCM IV of a record is the thread's 4-byte salt
(state word 6, lane 3) followed by the header's 8-byte IV, so J0 = salt || IV || 0x00000001.

The record buffer holds 32 chunks of 8 beats. A record starts a new chunk, chunks come from a shared free list, and each thread keeps
its own chain. A chunk returns to the free list once the thread has read its last beat and ingress has finished with it.
``ingress_ready`` falls only when no chunk is free. A record for a stopped thread, or for a tag that names no thread, is accepted and
discarded whole, and completion code 0xA reports it.

3.3 Configuration packets
-------------------------

The first beat of a configuration packet is its header, with the operation code in bits [127:120]. The operations are listed in the
following table. Counts of 0 in an 8-bit count field mean 256 for microcode. Fields not named are zero.

===== ================ ============================================================ ========================= =================
Op    Name             Header fields                                                Data beats                Reply
===== ================ ============================================================ ========================= =================
0x01  UCODE_WRITE      address [7:0], count [23:16]                                 count, instruction [63:0] none
0x02  UCODE_READ       address [7:0], count [23:16]                                 none                      count beats [63:0]
0x03  KEY_WRITE        slot [11:8], word [3:0], count [23:16] (1 to 16)             count, round keys         none
0x04  KEY_READ         slot [11:8], word [3:0], count [23:16]                       none                      count beats
0x05  STATE_WRITE      word [3:0], count [23:16] (1 to 16); thread = packet's tag   count, state words        none
0x06  STATE_READ       word [3:0], count [23:16]; thread = packet's tag             none                      count beats
0x07  MAC_WRITE        store [13:12], context [8], word [5:0], count [23:16] (1-64) count, word [63:0]        none
0x08  MAC_READ         store [13:12], context [8], word [5:0], count [23:16]        none                      count beats [63:0]
0x09  MAC_N0           context [8], n0' [63:32]                                     none                      none
0x0A  THREAD_CONTROL   action [1:0] (1 start, 2 stop), start address [15:8]         none                      none
0x0B  STATUS_READ      none                                                         none                      one beat
===== ================ ============================================================ ========================= =================

The MAC store field selects operand A (0), multiplicand B (1), modulus N (2) or result T (3). The STATUS_READ reply holds the mask of
running threads in bits [31:16], the mask of stopped threads in bits [15:0] and the number of free chunks in bits [63:32].
A reply's beats carry ``egress_config`` = 1, the packet's thread tag, start on the first and end on the last, and zero in unused bits.
Replies leave in the order of their packets.

4. Egress stream
================

An output record is the header beat echoed with start, the payload beats (ciphertext or plaintext, the last one zero beyond its valid
bytes) and the tag beat with end. Beats of one thread leave in program order. Beats of different threads may interleave, and the order
between threads is free.

5. Completion port
==================

A completion word is {code [15:12], thread [11:8], argument [7:0]}. Up to four words wait in a queue.

====== ============================================= ===================================
Code   Event                                         Argument
====== ============================================= ===================================
0x1    encryption record done (CMPL)                 record tag
0x2    decryption record done (CMPL)                 bit 0: received tag matched
0x3    Montgomery product done (CMPL)                t_top of the last iteration
0x4    test loop mark (CMPL)                         register value
0x9    configuration packet refused                  the packet's operation code
0xA    record discarded                              the record's tag
0xB    thread stopped                                0
====== ============================================= ===================================

Codes 0x1 to 0x7 are written by the microcode's CMPL instruction, and the table gives the shipped programs' use. Codes 0x9 to 0xB come
from the engine itself.

6. Outcomes where requests meet
===============================

The following table gives the outcome wherever two requests can meet on one address or resource.

================================================ ===================================================================================
Case                                             Outcome
================================================ ===================================================================================
UCODE_WRITE against fetch                        The write takes the fetch cycle it needs, and that slot's thread fetches again in
                                                 its next slot. A thread fetching the address being written gets the old or the new
                                                 instruction (order free).
KEY_WRITE against records                        Refused whole (code 0x9) if a record accepted earlier, and not yet read to its end,
                                                 names the slot. Otherwise it waits until no AES command queued or in flight uses
                                                 the slot, then writes all its words.
STATE_WRITE, MAC_WRITE, MAC_N0 against a thread  Done if the packet's thread is stopped. Wait while its stop is in progress. Refused
                                                 (code 0x9) if the thread is running or the tag names no thread. MAC writes also
                                                 wait while a Montgomery iteration on that context is queued or running.
Reads against unit writes                        A configuration read returns the old or the new value of a word that a running
                                                 thread is changing (order free).
Ports 0 and 1 on one register                    Cannot meet. An instruction whose destination is pending is held, so the two ports
                                                 never write one register in one cycle.
STS against a unit's write of the same word      A thread's state-store accesses complete in program order. An AES command or a
                                                 load or store waits while the thread's earlier store-path or AES access is open.
Words 2 and 3 against the thread's GHASH         Any access of the thread to H or Y waits until every GHASH block of the thread has
                                                 been hashed and its Y written, so a tag read sees the final Y.
GHASH blocks of one thread                       Hashed strictly in the order the thread issued them. A block waits for the Y of
                                                 the thread's previous block.
Reset against a transfer                         A beat that moves in the cycle where ``rst_n`` is first sampled low may be lost.
                                                 From the next cycle no port accepts or offers a transfer until reset ends.
Stop against a running thread                    The thread fetches nothing more. It is stopped once all its work has drained, its
                                                 chunks are freed and code 0xB is reported. A later start resumes at the given
                                                 address with the registers unchanged.
================================================ ===================================================================================

7. Reset
========

``rst_n`` is registered once at the pin, and that register clears ``ingress_ready``, ``egress_valid`` and ``completion_valid``
directly. The rest of the engine sees the reset one cycle later. The minimum reset is 8 consecutive cycles of ``rst_n`` low, which
covers the two reset registers, the six pipeline stages and the longest unit handshake that control registers must clear. After reset
every thread is stopped, every chunk is free, and every queue is empty. The contents of all eight memories (microcode, round keys,
thread state, record buffer and the four MAC stores) survive reset. Registers of the register file and other data registers are not
reset.
