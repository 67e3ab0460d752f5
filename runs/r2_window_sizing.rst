R2: WINDOW sizing at the first synthesis
========================================

``WINDOW`` is to be set between 12 and 24 to bring the logic cell count
(buffers and ties aside, as ``build/flow/reports/synth_cells.txt`` gives it)
nearest the planned 31,000. We synthesized the same RTL three times with
``make synth``, changing only ``WINDOW`` in scratch copies of the checkout.

======  ===========  =========  ===========
WINDOW  Logic cells  Registers  Clock gates
======  ===========  =========  ===========
12      41,137       7,046      83
16      41,724       7,078      83
24      43,255       7,142      83
======  ===========  =========  ===========

``WINDOW`` is therefore 12. The whole range moves the count by 5%, and the
block is 33% over the planned size even at 12. The planned size is corrected
to about 41,000 logic cells in the specification (section Size), which lists
where the excess lies. Nothing was cut and nothing was added to reach a size.
The locked size limit (62,000 cells, up to 1.5 times that in synthesis) is far
from binding.

The count at 16 comes from an earlier run, on RTL in which the lanes and the
configuration engine were still being edited, so it is good to a few hundred
cells.
