==============================================
ECO trials on r13's routed database
==============================================

1. Setup
========

``flow/eco.tcl`` was run on a copy of r13's ``8_route.odb`` (before its
antenna round), at 4 threads while other runs shared the machine. Each trial
extracts both corners with the kit's rules (capacitance times 1.12 and
0.88), reads the SPEF and repairs setup by sizing and pin swapping only,
which adds no net. The timing before repair was the same in every trial.

::

   slow         setup -0.787 ns, hold -0.113 ns, setup tns -17.82 ns
   Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
   final  |       0 |      68 |        0 |      0 |   167 |    +0.0% |   -0.716 |      -71.4 |       -7.1 |     40

The resizer's own estimate after repair, with the extracted parasitics kept
on the unchanged nets, was -0.716 ns on 40 endpoints. The slow hold figure
above comes from a session with both corners loaded, which mixes the
control clock's latencies (``flow/setup.tcl``); sign-off passed hold on r13.

2. Routing the change
=====================

The table lists how each trial routed the 954 nets whose pins changed or
moved.

=====  ===============================================  =================================================
Trial  Sequence                                          Result
=====  ===============================================  =================================================
1      incremental global route around the repair,       DRT-1010 on 31 nets at SRAM pins: non-orthogonal
       changed nets' wires destroyed                     wires at the macro edges, routing stopped
2      as 1, nets on SRAM pins destroyed too             DRT-1010 on the port net axi_rdata[14]
3      as 2, port nets destroyed too                     DRT-1010 on four port nets during the first
                                                         pass, 184,154 violations, stopped by hand
4, 5   no incremental global route                       segmentation fault in the first sizing move,
                                                         with and without placement estimates set first
6      incremental global route opened, not ended        DRT-1010 on SRAM nets when reading the database
7      as 6, SRAM and port nets destroyed                the router laid tracks over the kept wires:
                                                         364,754 violations in its first pass, stopped
8      as 6, every signal wire destroyed, guides kept    routed to 0 violations; antenna rounds follow
=====  ===============================================  =================================================

The wires that detailed routing rejects are its own jogs to off-grid pins
of the SRAMs and the north-edge ports, written to the database and read
back in a new session. In the routing stage's own session the antenna
rounds reroute without reading them back, which is why they work there.

3. Result
=========

Trial 8 is the sequence of ``flow/eco.tcl`` in the main line. It costs a
whole detailed route of the block (about 30 minutes at 4 threads on a loaded
machine) however few cells change. Its first routing reached 0 violations,
and the antenna check then found 9 nets. The antenna round was stopped by
hand after 20 minutes to free the machine for r17, so the trial has no
extracted figure after the ECO. r17 runs the same stage in the main line.
