Keelson-AOU
===========

.. toctree::
   :maxdepth: 1

   specification
   interface
   verification
   model_checking
   constraints
   physical
   pin_map
   spare_map
   integration
   checks
   design_review
