Essequibo-CTA
=============

Essequibo-CTA is the cut-through arbiter of a four-pipeline 1.6 Tb/s switch, built in ASAP7 at 937.5 MHz.
For each packet it decides whether the cells stream straight from the ingress pipeline to the egress port
or go through the shared packet buffer, and four egress slices merge both paths and release each port's
packets in decision order. The design is a top level, ``cta_top``, with two hardened partitions: the
egress slice ``cta_slice``, placed four times, and the eligibility partition ``cta_elig``.

.. toctree::
   :maxdepth: 2

   specification
   interface
   budgets
   protocol_models
   design_review
   integration
