r26: trial at 833 ps
====================

The first run at the 1.2 GHz grade, before any timing fix. Commit 8277ba2 holds the 1.3 RTL with
FULL written in, the 1.3 flow settings and the clocks at 833 and 1666 ps. Synthesis gave 109,882
cells (16,982 registers) and estimated the clock missed by 61 ps. The first placement stopped
in the spare step, because global placement had left a register over the structure macro of bank 1
and no cluster fits inside a macro. The spare step now takes such a register beside the macro,
where legalization puts it, and the second try went through to the merged GDS in 8 minutes.

Endpoints below zero at global placement
----------------------------------------

``make slack-classes CLASSES_STAGE=global`` times the saved global placement at SS with ideal
clocks and estimated wires, before the buffering and repair of the placement stage::

    class                        endpoints     worst_ps
    lane_sum                             5        -30.0
    other_u_nodeport                   488       -100.3
    other_u_seq0                        78        -79.0
    other_u_seq1                        45        -75.5
    partial_round_loop                1243       -196.1
    sbox_multiplier                    240        -82.8
    sram_pin                            38        -64.3
    walk_step                           12       -124.2
    total                             2149

No east input or output, no path between the two clocks and no clock gate enable was below zero.
The worst path of each class, read cell by cell:

- Lane sum, ``rest_pair[31]`` into ``rest_sum[29]``: an OR2, three full adders and two OA21
  cells, then a chain of 14 AO21, AOI21 and OAI21 cells, an XOR2 and the AO32 select (719 ps of
  logic).
  The stage holds add_mod alone, and synthesis built its carry as a ripple chain.
- Partial-round loop, ``int_sum[5]`` into a context lane: two buffers that spread ``int_sum`` to 17
  loads, the second add_mod of the internal layer as two full adders and an AOI21/XOR2 tail, then
  the AO32 and AO332 of the context's lane select, whose wires were not yet buffered (slew 208 and
  161 ps).
- S-box multiplier, ``x[22]`` into ``u_square.held[17]``: an inverter with 39 loads and an AO32 with
  29 loads (slew 139 ps) feed the partial-product array, then eight full adders in series.
- Walk step, ``read_word[0]`` into ``fused_length[6]``: the register's output had 25 fF of
  unbuffered load (slew 400 ps, 228 ps to the first gate), then five full adders of the length sum.
- Node port, ``alloc_group_low[53]`` into ``alloc_work[383]``: the same unbuffered start (slew
  514 ps), then the allocator's select.
- Sequencers, ``u_walker.status[2]`` into ``remaining[1]``: the same, plus an INVx1 driving 20 fF.
- SRAM pins, ``u_walker.parent_level[5]`` into the structure macro: the address decode, an INVx8
  with 42 loads and a chain of three cells on a long wire to the macro's pin.

Apart from the lane sum, each class starts at a register or gate that drives tens of loads with no
buffer yet, so the slack there is the repair's work, not a cause in the RTL.

After the placement stage's repair no endpoint was below zero (``make slack-classes
CLASSES_STAGE=place``: total 0). The flow's stage figures:

========  =======  ========  =========  ======  ============  ========
Stage     Setup    Hold SS   Hold FF    SLVT    Lane network  Cells
========  =======  ========  =========  ======  ============  ========
place     +23.2    +17.0     -          14.3%   71.0%         124,640
clock     +7.7     +20.4     +7.0       17.6%   72.5%         128,795
route     -14.9    +18.2     +4.4       -       -             -
eco       +14.0    +36.8     +11.1      -       -             -
========  =======  ========  =========  ======  ============  ========

Slacks are in ps at SS for setup. Global route had no overflow, and the router left no violation.
The worst paths of the final layout in the flow's timing were walker state into the structure
macro's write data (+14.0 ps), the structure macro's read data into the walker (+19.9 ps), the
external layer into the context lanes (+20.9 ps) and ``drain_ready`` into ``drain_out`` (+25.1 ps).

Sign-off's timing
-----------------

``signoff run --only slack,electrical`` on the final layout passed both checks (36 and 13 items),
with setup slack +8.5 ps at SS and hold slack +11.5 ps, so sign-off read the worst path 5.5 ps
worse than the flow. That path is the flow's worst one too: ``u_walker.state[1]`` into the write
data of the structure macro of bank 0. The walker's clock reaches the register at 509 ps through its
clock gate, the macro's clock reaches the macro at 440 ps, and the write data passes a select tree of
eight inverters across the two macros' 256 data pins and a hold buffer of 89 ps in front of the
pin::

    u_walker.state[1]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_R)     0.0903    0.5993
    rebuffer37451/Y (BUFx3_ASAP7_75t_SL)                        0.0207    1.0040
    u_str0._291_/Y (AO32x2_ASAP7_75t_SL)                        0.0410    1.0450
    hold35671/Y (BUFx4_ASAP7_75t_R)                             0.0890    1.2033
    u_str0.u_macro/wd_in[119] (fakeram_256x128)                           1.2038
    slack (MET)                                                           0.0085

What followed
-------------

The trial calls for the prefix add_mod (review finding SG2), since the one class that fails for a
reason in the RTL is the lane sum, and the same adder closes every stage of the partial-round loop.
``drain_ready`` was not below zero, but at +25.1 ps it was among the few worst paths, so the drain
skid's load rule of finding SG3 went into the same run (r27). The walk step, the SRAM pins and the
sequencers were left to the repair, since their worst paths started at unbuffered nets.
