Gudja-PD
========

Gudja-PD is the primitive distributor of one die of a two-die GPU, built in
ASAP7 for a ``core_clk`` of 1.06 GHz. Its documents are the following.

* `Gudja-PD specification <specification.rst>`_
* `Gudja-PD interface <interface.rst>`_
* `Protocol models <protocol_models.rst>`_
* `Gudja-PD design review <design_review.rst>`_
* `Gudja-PD integration notes <integration.rst>`_
