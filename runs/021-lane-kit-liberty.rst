===========================================
Run 021: the lane's flow on the kit's Liberty
===========================================

Up to release 1.2 the lane's placement, repair, clock tree and routed repair
read the flow platform's copy of the standard-cell Liberty (revision 0.1.3),
while synthesis and every sign-off run read the kit's own (revision 0.1.4).
The kit's copy gives most input pins a capacitance range, and the timer loads
late paths with its upper and early paths with its lower bound (run 016). The
lane was therefore repaired for hold against pin loads that sign-off does not
use, and its fast-corner hold in sign-off was +0.010 ns, on an input against
its port budget.

1. Change
=========

The lane's setup script names the kit's Liberty for all three corners, and
nothing in the flow or sign-off names the platform's copy. The technology and
cell LEF stay the platform's, which sign-off reads too. The lane was then built
again from its synthesis, which already read the kit's copy, at eight threads.

2. Results
==========

The lane's sign-off timing (``signoff run signoff/evp_lane.toml --only
timing``) was run on the build before the spare cells went in (run 021a) and
again in the full sign-off of the build with spare cells (run 021b). The
figures of release 1.2 are from run 020.

.. table:: Lane timing in sign-off, ns

   ==============================  ==============  ==============  ==============
   Figure                          Release 1.2     021a            021b
   ==============================  ==============  ==============  ==============
   Setup, func, slow               +0.610          +1.083          +0.756
   Hold, every mode, fast          +0.010          +0.025          +0.029
   Worst hold input                cand_pixels     cand_pixels     cand_pixels
                                   [138]           [108]           [50]
   Hold buffers, tree / routed     36 / 40         40 / 105        93 / 229
   Mean clock arrival, slow        1.398           1.336           1.447
   Skew, slow                      0.155           0.155           0.199
   ==============================  ==============  ==============  ==============

The worst hold path stays an input of the candidate bus into the patch buffer,
whose hold budget at the port sets it. With the kit's pin loads the repair
inserts more hold buffers, since the lower capacitance bound makes early
paths faster. The setup figure of 021a is 0.47 ns better than release 1.2's.
The repair now sizes against the loads that sign-off uses, which is the likely
cause, and no run separated it from the placement's own variation. The spare
cells are the only change between 021a and 021b. They raise the lane's placed
utilization from 0.550 to 0.573, and the worst setup path, from the patch sum
into a correlator's energy term as in release 1.2, loses 0.33 ns (run 022).
The figures of the released lane are in run 026.
