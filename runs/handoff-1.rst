Hand-off views from a clean checkout (handoff-1)
================================================

``make handoff`` on a fresh clone of commit 503b430 with an empty build
folder and an empty home: synthesis of the three levels, both partitions to
GDS with their views, the top to GDS, the top's own views, and the copies
into ``build/handoff``. It took 6 minutes 13 seconds and ended without an
error. The first try, on the commit before, stopped at once: the layout's
netlist check ran ahead of synthesis, which commit 503b430 put in order.

Each level's routed netlist (``6_final.v``) and DEF (``6_final.def``)
were compared with those of the layouts that the sign-off runs
``check_lane-signoff-4``, ``script_engine-signoff-3`` and
``response_checker-signoff-2`` judged. The netlists are equal, the
partitions' DEF are equal, and the top's DEF differs only in its header
comments, so the layouts rebuild exactly at the pinned thread counts.
The partitions' timing views and LEF written in the working build after
commit 7494f73 also equal the signed-off ones.

.. list-table:: build/handoff
   :header-rows: 1

   * - Level
     - Files
   * - ``check_lane``
     - GDS, LEF, Liberty slow, typical and fast, netlist, SPEF, SDC of
       ``func`` and ``shift``
   * - ``script_engine``
     - the same
   * - ``response_checker``
     - GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC of ``func`` and
       ``shift``
