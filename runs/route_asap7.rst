vex_asap7 from placement to a routed database
=============================================

The clock tree, routing and final stages were added on the first placement, with the slow and
fast corners loaded, the constraints read again once the tree stood, clock gates moved to the
middle of their registers before the tree, a tree skew bound of 20 ps and a slew bound of 50 ps.
Five runs decided the stages as they now stand.

The first run reached detailed routing with 169 violations left after six rounds, all metal
spacing on M4 and M5, each a TCM pin on a notch edge against the notch obstruction::

  violation type: Metal Spacing / srcs: net:tcm_req_ready obstruction:
  bbox = (45.6300, 46.7040) - (45.6540, 46.7280) on Layer M4

The obstruction stood one least spacing (0.024 um) inside the notch, but the router takes an
obstruction as wide metal, which needs 0.072 um on M4 to M7. The notch script now places each
layer's obstruction at the spacing for a wide shape, and the second run routed with no
violation.

The second run stopped in the final scan-enable check, on leaf nets of 42 and 43 loads. The
placement resize stage had removed 72 of the stitch's 254 scan-enable buffers once both corners
were loaded, since ASAP7's Liberty sets no fanout limit. Marking each buffer as it was made stopped
global placement (ODB-0369, a connection to a held instance), so the stitch now holds the tree's
buffers once all are wired. The post-tree step also buffers every input port that meets logic,
because the stitch wires scan_in straight to the first flop of each chain.

===========================  ==============  ==============  ==============
Figure                       run 1           run 2           run 5
===========================  ==============  ==============  ==============
Router violations            169             0               0
Widest scan-enable leaf                      43 loads        32 or fewer
WNS at global route          +24.4 ps                        +22.5 ps
Hold at global route         +10.7 ps                        +10.05 ps
Tree skew                    24.0 ps                         13.6 ps
Hold buffers                 992                             941 + 258
===========================  ==============  ==============  ==============

Run 5 took the sign-off timing and layout checks with no failure: setup +33.8 ps at SS, hold
+9.5 ps at FF in both modes, clock skew 15.2 ps, port-register skew 7.3 ps, 134,339 um of wire.
Its whole sign-off run failed on the RTL reading and the reserved issue_op bits (runs: first
whole sign-off run). The ASAP7 kit has no antenna rules, and its DRC deck is the flow's.
