Shapinsay-OSF
=============

Shapinsay-OSF is the ordered-set folder of a PCIe 5.0 x16 protocol analyzer in ASAP7 at 1.0 GHz.
It folds the ordered sets and idle blocks of 16 PIPE lanes into trace records.

.. toctree::
   :maxdepth: 2

   specification
   interface
   floorplan
   constraints
   integration
   handoff
   design_review
