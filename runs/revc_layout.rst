Layout of revision C
====================

.. image:: revc_layout.png
   :width: 640

The picture shows revision C's routed layout over revision B's. Revision B's
cells are grey, and every cell that revision C adds is marked in colour by
kind: the 18 corrected-flag registers with their reset ties, the flag logic,
the flag buffers and inverters, the hold buffers and the antenna diodes. A
marker is larger than its cell, so that a single cell can be seen at this
scale.

The new registers sit beside their table-error namesakes east of each
lane's curvature table. The gated geometry flags and their buffers sit near
the geometry banks, beside the decoders.

``make picture-revc`` made ``runs/revc_layout.png`` from the final DEFs of
revision B (R32, database sum ``c4820204``) and revision C (R35, database sum
``e36df55a``). It takes each added cell's kind from the cell list of
``make revc-record``, and it stops when that list and the two DEFs disagree
about which cells are new.
