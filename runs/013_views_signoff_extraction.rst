Run 013: hand-off views from sign-off's extraction
==================================================

Release 1.1's hand-off SPEF files were extracted after the platform's RC
script, whose via cuts carry a tenth of the technology LEF's resistance, and
every corner's file had the nominal capacitance. Sign-off and the flow's
routed timing take the LEF's cut resistance and 1.12 and 0.88 times the
capacitance at the slow and fast corners, so the slow timing model that an
integrator closes chip paths on was optimistic against the block's own
sign-off.

The SPEF view now sets the LEF's cut resistances before extraction and
scales each corner's file through its capacitance unit (1.12 slow, 1 typical,
0.88 fast). Each timing model is written on its corner's file as before.

Run
---

``make views THREADS=8`` on a copy of run 012's build (``6403e8a``), then
``make integrator`` and ``signoff run --only rebuilt``. Only the views stage
ran again. The routed database did not change: the final DEF
(md5 ``35eab32a0d58cc6005905e9bc8b1c7a3``) and the final netlist (md5
``b42868c34ed45d36362388c522474347``) are those of run 012.

.. code-block:: text

   spello_slow.spef: *C_UNIT 1.12 PF
   spello_typ.spef:  *C_UNIT 1 PF
   spello_fast.spef: *C_UNIT 0.88 PF
   PASS  rebuilt      4 of 4 items passed, 2 s

Integrator read-in
------------------

Every part passes at the three corners on the new files. The chip's paths
through the model against run 012's views:

.. list-table::
   :header-rows: 1

   * - Path, slack in ns
     - slow, run 012
     - slow, run 013
     - typical, 012 / 013
     - fast, 012 / 013
   * - ``pix_ready`` to the chip's output, setup
     - 4.170
     - 4.026
     - 4.664 / 4.652
     - 4.968 / 5.021
   * - chip register to ``pix_data``, setup
     - 5.435
     - 5.452
     - 6.183 / 6.195
     - 6.612 / 6.611
   * - ``plate_data`` to the chip's register, hold
     - 1.019
     - 1.001
     - 0.579 / 0.550
     - 0.337 / 0.302
   * - model against the flat block, worst of 565 port slacks
     - 34.6 ps
     - 34.9 ps
     - 20.7 / 20.7 ps
     - 14.7 / 14.7 ps

The slow model's clock-to-output is 0.144 ns later at ``pix_ready``, and the
fast model gives 35 ps less hold at ``plate_data``, which the old fast file
hid. The models still match the flat block within the 40 ps tolerance,
because the flat block is read on the same files.

Not run: the whole sign-off (the layout is that of run 012).
