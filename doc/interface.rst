Trona-VEX interface
===================

Trona-VEX sits beside the scalar RV32 core and the data TCM of its microcontroller. It has one clock, ``clk``, and one synchronous active-low reset, ``rst_n``. Every port is sampled or driven on the rising edge of ``clk``. This page gives what is seen at the ports in every cycle, the operation encoding and the architectural registers, fully enough to build a checking model from. The pipeline behind it is described in the specification.

Ports
-----

=================  ===  =====  ======  ============================================================
Port               Dir  Width  Edge    Meaning
=================  ===  =====  ======  ============================================================
clk                in   1      west    clock
rst_n              in   1      west    synchronous reset, active low, acting one edge later
issue_valid        in   1      west    an operation is offered
issue_ready        out  1      west    the block accepts an operation at this edge
issue_op           in   64     west    decoded vector operation
issue_scalar       in   32     west    scalar operand of the operation
completion_valid   out  1      west    one operation has completed
completion_data    out  32     west    scalar result of the completed operation
mul_valid          in   1      west    scalar multiply request
mul_ready          out  1      west    high in every cycle after an edge that sampled rst_n high
mul_op             in   2      west    MUL, MULH, MULHSU or MULHU
mul_a, mul_b       in   32     west    scalar multiply operands (rs1, rs2)
mul_result_valid   out  1      west    scalar multiply result
mul_result         out  32     west    scalar multiply result data
tcm_req_valid      out  1      notch   TCM request
tcm_req_ready      in   1      notch   the TCM accepts the request at this edge
tcm_req_write      out  1      notch   1 for a write, 0 for a read
tcm_req_addr       out  29     notch   address bits [31:3] of a 64-bit word
tcm_req_wdata      out  64     notch   write data
tcm_req_be         out  8      notch   byte enables, bit i for bits [8i+7:8i]
tcm_rsp_valid      in   1      notch   read data returned
tcm_rsp_data       in   64     notch   read data
scan_en            in   1      south   scan shift enable, 0 in functional use
scan_in            in   8      south   scan chain inputs
scan_out           out  8      south   scan chain outputs
=================  ===  =====  ======  ============================================================

A transfer on a valid/ready pair takes place at a rising edge at which both are high. The block never waits for ``issue_valid`` or ``mul_valid`` before raising its ready.

Architectural state
-------------------

================  ==========  ============================================  ===================
State             Width       Meaning                                       After reset
================  ==========  ============================================  ===================
v0 to v7          128 each    vector registers, beats 0 to 3 = bits         unknown
                              [31:0], [63:32], [95:64], [127:96]
acc               64          dot-product accumulator                       0
default width     8, 16, 32   element width of an operation that asks for   32
                              the default
default saturate  1           saturation of an operation that asks for      0 (wrapping)
                              the default
================  ==========  ============================================  ===================

A vector register that has not been written since reset must not be read: its value is not specified, and a model takes it as unknown.

Operation encoding
------------------

``issue_op`` carries the fields below. Bits that a class does not use are ignored, and so are bits [63:37].

=======  =========  ==============================================================================
Bits     Field      Meaning
=======  =========  ==============================================================================
[1:0]    class      0 ALU, 1 multiply, 2 memory, 3 configuration
[5:2]    function   per class, below
[7:6]    width      0 default, 1 8-bit, 2 16-bit, 3 32-bit elements
[9:8]    saturate   0 default, 1 wrapping, 2 signed-saturating, 3 default
[12:10]  vd         destination register; the store data register of a store
[15:13]  vs1        first source register
[18:16]  vs2        second source register
[19]     scalar     the element ``issue_scalar[w-1:0]`` replaces every element of vs2
[20]     option     dot product: clear acc first; accumulator read: read the high half
[36:21]  mask       masked store: bit i enables byte i of the 16 stored bytes
=======  =========  ==============================================================================

ALU functions, where ``a`` is the vs1 element, ``b`` the vs2 (or scalar) element and ``w`` the element width:

========  ==========  =====================================================================
Function  Name        Element result
========  ==========  =====================================================================
0         add         a + b, wrapping or signed-saturating
1         sub         a - b, wrapping or signed-saturating
2         cmpeq       all ones if a = b, else zero
3         cmplt       all ones if a < b (signed), else zero
4         cmpgt       all ones if a > b (signed), else zero
5         min         signed minimum
6         max         signed maximum
7         sll         a shifted left by s, wrapping or signed-saturating
8         srl         a shifted right by s, zeros in
9         sra         a shifted right by s, sign in
10        sra_round   (a + 2^(s-1)) >> s, arithmetic, computed without overflow; a when s = 0
11        and         a & b
12        or          a | b
13        xor         a ^ b
14        andn        a & ~b
15        reserved    zero
========  ==========  =====================================================================

The shift amount ``s`` is ``b`` modulo ``w`` (its low 3, 4 or 5 bits). Saturation applies to add, sub and sll only. A saturating result that does not fit in a signed ``w``-bit element becomes the largest or smallest signed value of the side it overflowed on. For sll, the result overflows when the bits shifted out and the new sign bit are not all equal to the sign of ``a``, and it saturates towards the sign of ``a``. sra_round rounds half up: -3 shifted right by 1 gives -1, and 3 gives 2.

Multiply functions (``function[1:0]``; ``function[3:2]`` ignored). Products are signed on every width:

========  ========  ==========================================================================
Function  Name      Result
========  ========  ==========================================================================
0         mul       vd element = low ``w`` bits of a * b
1         mac       vd element = vd element + low ``w`` bits of a * b, wrapping
2         dot       acc = acc + the sum of the full products a * b over all 128 bits,
                    sign-extended to 64 bits, wrapping; with option = 1 acc is cleared first
3         accread   completion_data = acc[31:0], or acc[63:32] with option = 1
========  ========  ==========================================================================

Memory functions (``function[0]`` store, ``function[1]`` masked; ``function[3:2]`` ignored). The address is ``issue_scalar`` with bits [2:0] ignored. The 16 bytes at that address and the next 64-bit word hold beats 0 to 3 in little-endian order.

========  ============  ==================================================================
Function  Name          Effect
========  ============  ==================================================================
0, 2      load          vd = the 16 bytes at the address
1         store         the 16 bytes at the address = vd
3         masked store  byte i of the 16 = byte i of vd where mask bit i is 1
========  ============  ==================================================================

Configuration functions (``function[0]``; the rest ignored):

========  ======  ====================================================================================
Function  Name    Effect
========  ======  ====================================================================================
0         write   width 1 to 3 sets the default width; saturate 1 or 2 sets the default saturation;
                  a field of 0 (or saturate 3) leaves that default as it was
1         read    completion_data is the configuration word below
========  ======  ====================================================================================

A configuration write applies to every operation issued after it and to none issued before it.

The configuration word that a read returns:

=======  ================  =====================================================================
Bits     Field             Value
=======  ================  =====================================================================
[31:24]  reserved          0
[23:16]  status            0 in revision 2.2; reserved for a status that a metal-only change adds
[15:8]   revision          0x22 in revision 2.2: the major release in [15:12], the minor in [11:8]
[7:3]    reserved          0
[2]      default saturate  1 for signed saturation, 0 for wrapping
[1:0]    default width     1, 2 or 3 for 8, 16 or 32 bits
=======  ================  =====================================================================

The revision and status bits are drawn from tie cells in the layout, so that a change in the metal layers alone can set them. Software tells one revision of the block from another by the revision field.

Issue port
----------

``issue_ready`` comes from a flop. It is high when the two-entry issue buffer can take an operation at the next edge and the last edge sampled ``rst_n`` high. The core may hold ``issue_valid`` high with the same operation for any number of cycles until it is taken. It may also lower ``issue_valid``, or change ``issue_op`` and ``issue_scalar``, before the operation is taken, since the block takes only the values at the accepting edge. Operations are executed in the order in which they are accepted, with the results that a strictly sequential execution would give. The block keeps the scoreboard and every ordering rule itself, so the core never needs to space dependent operations.

Completion port
---------------

Every accepted operation completes exactly once, in acceptance order, with one cycle of ``completion_valid``. The port has no ready. ``completion_data`` holds the configuration word for a configuration read, the selected half of ``acc`` for an accumulator read, and zero for every other operation. While ``completion_valid`` is low, ``completion_data`` is zero.

An operation completes only once its effect can be seen by any later operation and at the TCM:

============================  ===============================================================
Operation                     Completes after
============================  ===============================================================
ALU, mul, mac                 its last beat is written to vd
dot                           its last product has been added to acc
accread                       acc has been sampled
load                          both 64-bit halves are written to vd
store, masked store           the TCM has accepted both write requests
configuration                 it has been decoded
============================  ===============================================================

The latency of a completion depends on the traffic, and only the order is specified.

Scalar-multiply port
--------------------

``mul_ready`` is high in every cycle that follows an edge that sampled ``rst_n`` high, so a request is accepted at every such edge at which ``mul_valid`` is high. A request accepted at the edge ending cycle ``t`` gives ``mul_result_valid`` high in cycle ``t + 7``, exactly, whatever the vector traffic. Scalar requests take priority over vector multiply beats.

======  =======  ===================================================
mul_op  Name     mul_result
======  =======  ===================================================
0       MUL      bits [31:0] of mul_a * mul_b
1       MULH     bits [63:32] of signed mul_a * signed mul_b
2       MULHSU   bits [63:32] of signed mul_a * unsigned mul_b
3       MULHU    bits [63:32] of unsigned mul_a * unsigned mul_b
======  =======  ===================================================

While ``mul_result_valid`` is low, ``mul_result`` is zero.

TCM port
--------

A load sends two reads and a store two writes, in this order: address bits [31:3] of the operation's address with beats 0 and 1, then that address plus one (modulo 2^29) with beats 2 and 3. Beat 0 is carried on bits [31:0] of the 64-bit word. Requests leave in the order in which the memory operations were accepted, with a load's and a store's requests never interleaved with another operation's. A read has ``tcm_req_be`` = 8'hFF and ``tcm_req_wdata`` = 0. A store has ``tcm_req_be`` = 8'hFF, and a masked store takes ``tcm_req_be`` from mask bits [7:0] for its first write and [15:8] for its second. The two writes of a store or masked store carry all eight bytes of their two beats of vd in ``tcm_req_wdata``, whatever the byte enables.

Once ``tcm_req_valid`` is high, it and every request field hold until the edge at which ``tcm_req_ready`` is high. ``tcm_req_ready`` is the one input that acts in its own cycle. While ``tcm_req_valid`` is low, ``tcm_req_write``, ``tcm_req_addr``, ``tcm_req_wdata`` and ``tcm_req_be`` are zero.

The TCM performs accepted requests in order and returns the data of each read with ``tcm_rsp_valid``, in order, one or more cycles after it accepted the read. It sends no response to a write. The block can take a response in every cycle, and keeps load-buffer space for every read that it has sent. A response that arrives while no read is outstanding is ignored. Any read latency works in functional use, but the minimum reset length (Reset) assumes at most three cycles. On IHP SG13G2 the TCM returns data two cycles after acceptance (three with a 2048x64 SRAM), and on ASAP7 one cycle after.

Requests that meet
------------------

=======================================================  ===============================================================
Case                                                     Outcome
=======================================================  ===============================================================
Two operations write the same register beat              the younger value remains
An operation reads a register beat that an older one     it reads the older operation's value
writes
An operation writes a register beat that an older one    the older operation reads the value before the write
still has to read (a load too)
A load after a store to the same or an overlapping       the load reads the stored bytes, because the TCM sees the
address                                                  store's writes first
A store after a load to the same address                 the load reads the old bytes
Scalar multiply and a vector multiply beat want the      the scalar request goes first, and its latency is unchanged
multiplier in one cycle
accread after dot or mac operations                      it reads acc after every older dot product
dot with option = 1 after older dot products             it clears acc after every older product has been added
Configuration write between two operations               the older uses the old default, the younger the new one
A TCM response and a multiply result for one bank in     both are written; the order of the two writes is free since
one cycle                                                they target different registers
=======================================================  ===============================================================

Outputs in every cycle
----------------------

The table holds in functional use. From the first shift edge of a scan test until the block has been reset after it, Reset after scan shift applies instead.

======================  ==============================================================================
Output                  Value
======================  ==============================================================================
issue_ready             0 in every cycle that follows an edge that sampled rst_n low; otherwise 1
                        unless both issue-buffer entries will be full
completion_valid        0 in every cycle that follows an edge that reset the block; a one-cycle
                        pulse for each completion
completion_data         0 whenever completion_valid is 0
mul_ready               0 in every cycle that follows an edge that sampled rst_n low; otherwise 1
mul_result_valid        0 in every cycle that follows an edge that reset the block; high exactly
                        7 cycles after each accepted request
mul_result              0 whenever mul_result_valid is 0
tcm_req_valid           0 in every cycle that follows an edge that reset the block; held high
                        until accepted
tcm_req_write, _addr,   0 whenever tcm_req_valid is 0; held while a request waits
_wdata, _be
scan_out                0 in the RTL; the scan chains' outputs after scan insertion, and their
                        functional value is then not specified
======================  ==============================================================================

Reset
-----

``rst_n`` is sampled at every rising edge, and the block is reset one edge later. Let E0 be the first edge that samples ``rst_n`` low, and E1 the edge after it. At E0 the block is still out of reset, so a transfer offered at E0 on the issue or scalar-multiply port is taken as in normal operation. E1 is the first edge that resets the block, and it discards every operation and scalar request in flight, including those taken at E0. The block is reset at every edge from E1 up to and including ER, the first edge that samples ``rst_n`` high.

================================  =====================  ==============================  ===============================
Cycle                             issue_ready,           completion_valid,               tcm_req_valid and the request
                                  mul_ready              mul_result_valid                fields
================================  =====================  ==============================  ===============================
before E0                         normal operation       normal operation                normal operation
between E0 and E1                 0                      normal operation                normal operation
after E1 up to ER                 0                      0                               0
after ER                          1                      0 until a new completion or     0 until a new request
                                                         result
================================  =====================  ==============================  ===============================

From power-up until the first edge that resets the block (E1), the outputs are not specified, and the chip must keep the TCM from accepting a request up to and including that edge.

In the cycle between E0 and E1 the block runs as in normal operation, except that it accepts no operation and no scalar request. A completion or a scalar result that falls in that cycle is given with its data, although the operation or request behind it is then lost to the reset. A TCM request can be offered or held in that cycle, and a request that the TCM accepts at E1 is performed: a write lands in the TCM, and a read's data is ignored when it returns. A request that is still waiting after E1 is withdrawn, and ``tcm_req_ready`` has no effect on the block from E1 on. A TCM response at E1 is lost with the load that it belongs to.

An operation or scalar request offered in the cycle after ER is accepted. ``rst_n`` must be held low for at least four cycles, so that it is sampled low at E0 to E3 and ER is E4 at the earliest. The last read that the TCM can accept is accepted at E1, and the slowest TCM read (three cycles, IHP with a 2048x64 SRAM) returns its data at E4 at the latest. Every response to a read accepted before reset therefore arrives at an edge that resets the block, and is ignored.

After reset, ``acc`` is zero, the defaults are 32-bit and wrapping, and the vector registers are unknown.

Reset after scan shift
~~~~~~~~~~~~~~~~~~~~~~

In scan shift every flop loads its neighbour in the chain, so when ``scan_en`` falls, ``reset_q``, the two ready flops and the TCM request register hold shifted data like every other flop. The outputs other than ``scan_out`` are not specified while ``scan_en`` is high, nor after it falls until the block has been reset. ``issue_ready`` and ``mul_ready`` can then be high, and ``tcm_req_valid`` and ``tcm_req_write`` can be high with any address, data and byte enables. The capture edges of a scan test, at which ``scan_en`` is low between two shifts, belong to the test, and ``rst_n`` may take either value there.

Shift edges do not count towards the minimum reset. While ``scan_en`` is high every scan flop takes its scan input, so ``reset_q`` and the ready flops load their neighbours in the chain and not ``rst_n``, and the synchronous reset, which acts through the data inputs, resets nothing. Before the block is used after a scan test, ``rst_n`` must therefore be low at F1, the first edge after the last fall of ``scan_en``, and at the three edges after it. F1 then acts as E0 above and F2 as E1.

=================================  ======  ==============  ==================================================
Edge                               rst_n   tcm_req_ready   Outputs after the edge
=================================  ======  ==============  ==================================================
shift and capture edges            any     0               not specified
F1                                 0       0               issue_ready and mul_ready 0, the rest not
                                                           specified
F2                                 0       0               the block is reset, so every valid and ready is 0
F3, F4                             0       any             as after F2
ER (F5 at the earliest)            1       any             as after ER above
=================================  ======  ==============  ==================================================

The chip must keep the TCM from accepting a request from the first shift edge up to and including F2, because a request offered in that time is made of shifted bits, and a write would land at an arbitrary address. ``tcm_req_valid`` is low from F2 on. A transfer that the core offers at F1 can be taken by shifted ready flops, and it is discarded at F2 as a transfer at E0 is.
