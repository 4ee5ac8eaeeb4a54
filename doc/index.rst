Plentywood-FCOE
===============

The adapter's documents:

- `Specification <specification.html>`_
- `Interface <interface.html>`_
- `Design review <design_review.html>`_
- `Protocol models <protocol_models.html>`_
- `Integration notes <integration.html>`_
