===========
Pianola-GSE
===========

Pianola-GSE is the out-of-order feature gather engine of a graph neural network
accelerator. It takes line indices from the tensor tile, returns each 64-byte
line with its row tag, and reads missing lines from the feature-memory chiplet
over a four-lane die-to-die link. It is one flat block, ``pianola_gse``, in
ASAP7 at 800 MHz.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Read it for
   * - Specification
     - The design: data flow, pipelines, coalescer rules, link rates, entry
       count, clocks and resets, floorplan and timing budgets
   * - Interface
     - Ports, protocols, register map, link formats, reset behaviour, and the
       outcome wherever requests meet
   * - Design review
     - The faults found in the plan, their fixes and the runs that cover them
   * - Integration notes
     - Hand-off views, pins, supplies, clocks, reset sequencing, scan and the
       pass-through bus

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
