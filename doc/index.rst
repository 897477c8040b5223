NFE
===

.. toctree::
   :maxdepth: 2

   spec
   interface
   design_review
   protocol_models
