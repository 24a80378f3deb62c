Gudja-PD
========

.. toctree::
   :maxdepth: 2

   specification
   interface
   protocol_models
   design_review
   integration
