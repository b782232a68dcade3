==============================
Run r04: protocol model checks
==============================

1 Run
=====

``make model`` translated both Murphi models with rumur, compiled them at -O2
and ran them with two threads.

2 Result
========

The first runs of the pipeline model failed twice, on rules of the
specification as first written.

* Admission deadlock. Request A to word W is forwarded and holds entry 0,
  request B to W waits behind it in entry 1, and the table is full. When A's
  response arrives it needs no entry, but 0 free entries do not exceed the 0
  held by operations in flight, so it never enters S0 (3,211 states).
* Early put completion. A put of W marks A's entry. A's response frees the
  entry and ``put_done`` rises while A's acknowledge still waits in the
  acknowledge queue, so the completion can leave before it (34,222 states).

The admission rule now counts the entering operation's own needs, and the
put waits for the acknowledges held when its last marked entry frees. With
both fixes, and with the put marking forwarded entries only as the RTL does,
the runs below found no error.

==================  ==========  =============  ========
Model               States      Rules fired    Time (s)
==================  ==========  =============  ========
amf_messages        1,227,682   7,335,144      31
amf_pipeline        6,758,901   25,393,664     165
==================  ==========  =============  ========
