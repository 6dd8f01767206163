Known issues
============

Every missed target, failing test, unbuilt part and known weakness of the image is listed
here with its reason.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Item
     - Area
     - Issue and reason
   * - K1
     - Whole image
     - The RTL, top-level testbench and place-and-route run are not in the repository yet.
