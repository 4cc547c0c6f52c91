CARNAC-IMC documents
====================

CARNAC-IMC is the ingress mirror copier and shared cell buffer of one switch pipe, built in ASAP7 at 1.06 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   models
   design_review
