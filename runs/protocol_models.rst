Protocol models
===============

``make model`` ran both Murphi models with rumur at two threads (commit
3548360, again at 3f40c37 with the same state counts). Both end with "No
error found".

============ ========= =========== =======
Model        States    Time        Memory
============ ========= =========== =======
ring         2,325,664 30 to 36 s  164 MB
update_lane  1,901,592 21 s        122 MB
============ ========= =========== =======

Each fix that a model covers was taken out once from a scratch copy of that
model, and every copy gave a counterexample. For the ring these were read
data cleared by a core reset, a request raised before the acknowledge fell,
request registers cleared by a ring reset, both reset lengths, no ready
check before or during the handshake, no status 3 from the return register,
and a master that keeps its flit across a ring reset. For the update lane
they were no compare of the last write, no compare of the pending writes, no
word compare, a cell admitted with room for one entry, no slot reservation,
a reservation counted from the partition pin, a refill without drain, reads
ahead of writes, a weight put in the wrong field and a read of the wrong
word. The scratch copies are not kept.

The update lane model found that the write made at the edge which loads the
read register must be compared too (design review M1). In this RTL the read
schedule keeps that case from arising, and the link-select bench drives it at
the pins. The ring model found that a core reset during an access can return
status ok with valid data (M7), and that the core's read data must not be
reset (M2). Both are in the interface document and tested by the top bench.

The lane model has no liveness property, because its proof ran far past five
minutes (about 500 states a second). Deadlock there rests on the aging bound,
which the model checks as a safety property.
