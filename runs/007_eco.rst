007: scripted ECO on the routed database
========================================

``make eco`` takes the final database of a run (``build/flow/main``) into
a run folder of its own (``build/flow/main-eco``) and writes the same
outputs there: database, DEF, netlist and GDS. It removes the fill, repairs
slew, capacitance, setup and hold on parasitics estimated from the global
routes, lets only new and resized cells move in detailed placement, removes
the wires of every net whose pins changed, routes again incrementally and
fills. Sign-off reads the ECO's outputs with ``-D run=main-eco``.

Four runs settled its form:

* Without a guard, on the layout of the first whole sign-off, the repairs
  resized 4,766 cells and added 114 hold buffers where sign-off found no
  miss, and 11,622 nets were routed again. The route closed from 2,332
  markers to none.
* With the extraction of the routed wires ahead of the repairs, the repairs
  ignored it and estimated from the placement, so the ECO now repairs on
  the global routes' estimate, as the other stages after global route do.
* On the signed-off layout, still without a guard, the repairs added 1,308
  hold buffers with no endpoint missing at the margins (worst setup
  +10.3 ps, worst hold +5.6 ps on the estimate), and 1,103 nets were
  routed again, with no marker at the end.
* With a guard that repairs only when setup or hold misses, the signed-off
  layout went through unchanged, with no marker.

==============================  ==============  ============  ==============
ECO                             Cells changed   Nets routed   Router markers
==============================  ==============  ============  ==============
no guard, first layout          5,047           11,622        0
no guard, signed-off layout     1,880           1,103         0
guard, signed-off layout        0               0             0
==============================  ==============  ============  ==============

The signed-off layout of record 006 needs no ECO, so sign-off reads
``build/flow/main``. The ECO has not yet run on a layout that misses, and
its output has not been through sign-off. The tools' own lines are in
``tools/logs/007_eco.txt``.
