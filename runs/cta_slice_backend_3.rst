cta_slice detailed route on the congested global routes
=======================================================

The detailed router ran on the slice's global routes of run 2 (6,596 overflows) with 4 threads. Its
first pass had reached 60% after 40 minutes and reported 39,280 violations, and it was stopped there:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 19680 violations.
       Completing 60% with 39280 violations.

Diagnosis. The violations grow in step with the part of the die done, so they come from the same
horizontal shortage that global routing showed, and the later passes would have to clear about 65,000 of
them. On 4 threads that does not fit a working session, and the slice was not carried to GDS. The remedy
lies before routing: the egress register next to the east edge and a lower placement density in the
strip that the egress bus crosses, or the landing and egress buses spread over M4 and M5 pins of more
than one edge. The route step's capacities cannot create horizontal tracks.

===================  ==============  ==============  ==============
Point                Overflow (GRT)  DRT pass 0      Setup SS
===================  ==============  ==============  ==============
after the tree       none            none            +6.3 ps
global route         6,596           none            -552.0 ps
detailed, 60%        none            39,280          not measured
===================  ==============  ==============  ==============

Not run: the routed report, the GDS, the views and sign-off of the slice.
