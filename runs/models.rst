Model checking and mutant runs
==============================

Register handshake
------------------

The first message-level model of the register port (model/murphi/reg_handshake.m)
failed in three ways, all with a reset of one clock domain:

* a register-port reset during a core read, then a new request in the first
  reg_clk cycle after release: the old read's acknowledge answered the new
  request;
* a core reset just after the core raised its acknowledge: the core served the
  still-raised request again and the reg side saw a second acknowledge;
* a core reset after the reg side took the acknowledge while the master still
  held ``reg_req``.

The fixes are a settle window of 8 reg_clk cycles after a register-port reset, a
window of 32 core_clk cycles after a core reset, and withdrawal of the crossing
request as soon as the acknowledge arrives (8437ac9). A directed bench of these
cases gave 47 errors on the old RTL and none on the new one, with 200 random
one-sided resets. The model then passed::

    PASS reg_handshake: 1121360 states in 19 s

Heap pipeline
-------------

The two-neuron cycle model (model/murphi/heap_pipeline.m) found no counterexample
in the design (f982b80). Six faults injected into the model each gave one, and
their sequences went into the ``forwarding`` run. Under ``make model``::

    PASS heap_pipeline: 24881351 states in 186 s

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Bench
     - Default draw (all, control)
     - Seed 2 (all, control)
   * - first bench (7061dfa)
     - 21 of 30 on an earlier heap engine, then 26 of 30, 20 of 20
     - 24 of 30, 16 of 20 (fails)
   * - acceptance, handshake-latency, post-reset and arbiter checks (9a4e15c)
     - 27 of 30, 20 of 20
     - 27 of 30, 17 of 20
   * - after the grouped clock gates (345e48b)
     - 26 of 30, 19 of 20
     - not run
   * - first-strobe due and full count group checks (f67af08, rerun on a50948a)
     - 27 of 30, 20 of 20
     - not run

The three survivors left on the default draw (an early table-read acknowledge
still inside the specified 5 to 7 edges, a source-clamp age bit that later clamps
mask, and an adder propagate bit that feeds nothing) are argued unobservable at
the ports. None is proved.
