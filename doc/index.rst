NFE
===

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
   protocol_models
