A wider spine between the macro columns
=======================================

The trial global route of `place_1 <place_1.rst>`_ left 131 overflowing
edges, and most of the congested places lay where the way logic leaves the
macro block: vertical edges in the 60 um spine and edges over the macros,
where Metal2 to Metal4 are blocked and the router had to borrow capacity that
is not there. This run kept the same netlist, outline and flow and moved the
east macro column 40 um further east, for a 100 um spine
(``FLOW_VARIANT=spine``, ``floorplan.py --spine 100``).

The placement converged earlier and the route improved on every count::

   spine 60 um:   Total          2504795       1283348           51.24%             4 /  4 / 131
   spine 100 um:  Total          2501816       1220523           48.79%             3 /  5 / 61

===================================== ============ ============
Figure                                Spine 60 um  Spine 100 um
===================================== ============ ============
Global placement iterations           2000         1664
Routability congestion at placement   1.143        1.167
Placed cell area (um2)                1,785,389    1,700,733
Global placement time                 4:36         5:04
Overflowing edges at global route     131          61
Congested places                      111          54
Of those over the macros              72           22
Of those in the spine                 19           12
Global route wire length (um)         11,248,401   10,761,148
===================================== ============ ============

The block grows from 1628.96 to 1668.96 um and still leaves 611 um east of
it, and utilization stays at 47.0%. Both routes were taken on the detailed
placement without a clock tree or timing repair, so the absolute counts will
move. The comparison holds because only the spine differs.

The plan fixes the spine at 60 um, so the flow keeps that width and the
floorplan check holds it. A 100 um spine is proposed for the plan's review.
Not tried yet: a soft blockage at the east mouth of the pin channel.
