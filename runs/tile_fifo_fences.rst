FIFO banks fenced into bands
============================

The first placement fenced each FIFO bank (its 1,024 registers and eight clock gates) into a
north-south band of its own in the middle of the core, sized at 70% density, bank 0 to the
west. The grid was to be denser over the four bands.

Runs
----

Global placement diverged twice with the fences, once with the stock step coefficient and
once with ``MAX_PLACE_STEP_COEF = 1.03``:

.. code-block:: text

   [INFO GPL-0041] Total routing overflow: 180.7382
   [INFO GPL-0042] Number of overflowed tiles: 1604 (7.66%)
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing
   relative to minimum,and the HPWL has significantly worsened.

With the routability mode off it converged, but at 2.4 times the wire length of the same
floorplan without fences, and detailed placement left cells outside their bands:

.. code-block:: text

   [WARNING DPL-0008] Region placement check failed (183).
    fifo.bank\[0\].entry\[0\].word\[64\]$_DFFE_PP_

.. list-table::
   :header-rows: 1

   * - run
     - fences
     - routability mode
     - result
     - HPWL after global placement (um)
   * - first
     - four bands
     - on
     - GPL-0307
     -
   * - step 1.03
     - four bands
     - on
     - GPL-0307
     -
   * - routability off
     - four bands
     - off
     - 183 cells outside their region
     - 184,700
   * - no fences
     - none
     - on
     - converged, routing overflow 0
     - 76,385

Diagnosis
---------

Every bank register takes the record from the filter's write register in the west and
feeds the read select, which sits with the engine register in the east. Bands by bank put
three of the four banks between another bank and both of these, and each bit's read select
then gathers 32 registers from four bands across the whole FIFO. Without fences the placer
mixes the banks over one span and keeps the read select beside them.

Without fences, the data flow still runs west to east:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - x at 10% (um)
     - median x (um)
     - x at 90% (um)
   * - FIFO banks 0 to 3 (each)
     - 1,032
     - 19.6 to 20.1
     - 39.0 to 39.9
     - 57.5 to 59.4
   * - filter
     - 849
     - 3.8
     - 10.7
     - 27.3
   * - tile input register
     - 170
     - 1.1
     - 1.3
     - 9.0
   * - engine port
     - 141
     - 39.3
     - 62.4
     - 62.9

Fix
---

The flow places no fences. The floorplan marks the FIFO's span, 31% to 91% of the core
width, where 80% of the bank registers fell, and the grid adds M5 and M6 straps between the
regular ones over that span.
