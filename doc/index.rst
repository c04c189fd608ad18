SRU documents
=============

The striping and reassembly unit (SRU) connects the I/O die's fabric to one die-to-die port. It stripes the fabric's flits over eight PHY modules, each served by a hardened partition, and reassembles them in order on the way back. These documents describe it:

=======================================================  ==================================================================
document                                                 contents
=======================================================  ==================================================================
`Specification <specification.html>`_                    structure, floorplan, clocking, derived sizes, margins and targets
`Interface <interface.html>`_                            ports, timing, flit formats and registers, to verify from
`Credit pool and staging <credit_pool.html>`_            derivation of the credit pool and staging depth from the reference model
`Protocol model <protocol_model.html>`_                  the Murphi models of the messages and of the alignment loop
`Design review <design_review.html>`_                    findings of both reviews and of the models, fixes and results
`Integration notes <integration.html>`_                  placement in the die, boundary, scan ports and hand-off views
=======================================================  ==================================================================
