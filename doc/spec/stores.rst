Stores
------

A store (``cdfa_store``) holds one 768-row table in six ``fakeram_256x128`` macros,
each behind the wrapper ``cdfa_sram_256x128``. Rows are placed as the Memories section
of the specification gives, with the mapping functions of ``cdfa_pkg``. The store has
``NPORTS`` request ports, and the parameter ``WIDE`` holds a bit per port (1 for a wide
port, 0 for a narrow one).

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - Core clock and synchronous reset
   * - ``init_valid``, ``init_word``
     - in
     - 1, 8
     - Write zero to word ``init_word`` of all six macros
   * - ``req_valid``
     - in
     - ``[NPORTS-1:0]``
     - Request, held until granted
   * - ``req_row``
     - in
     - ``[NPORTS-1:0][9:0]``
     - Row, 0 to 767
   * - ``req_halves``
     - in
     - ``[NPORTS-1:0][1:0]``
     - Bit h requests half h, one-hot on a narrow port
   * - ``req_write``
     - in
     - ``[NPORTS-1:0]``
     - Write, else read
   * - ``req_wdata``
     - in
     - ``[NPORTS-1:0][255:0]``
     - Half h in bits 128h + 127 : 128h (wide) or bits 127:0 (narrow)
   * - ``req_grant``
     - out
     - ``[NPORTS-1:0]``
     - The request is taken in this cycle
   * - ``rsp_valid``
     - out
     - ``[NPORTS-1:0]``
     - Read data of the request granted two cycles earlier
   * - ``rsp_data``
     - out
     - ``[NPORTS-1:0][255:0]``
     - Read data register of the port, laid out as ``req_wdata``

Priority
~~~~~~~~

A port uses macro ``row_macro(row, h)`` for every half h that it requests. Port p is
granted when it is valid, ``init_valid`` and ``rst`` are low, and no valid port of
lower number uses one of its macros. The rule looks at requests, not at grants, so a
blocked port of high priority still blocks the ports below it on the same macros. The
grant is combinational from the requests of the same cycle, so a requester must not
make ``req_valid`` depend on any ``req_grant`` of the same store. Ports on different
macros are granted together, so a store can serve up to six half-row accesses a cycle.

Macro inputs
~~~~~~~~~~~~

Each port forms its macro selects once. The bank is row mod 3, summed over pairs of row
bits, and the word parity is ``row[0]`` xor ``bank[0]``, so the selects do not wait for
the word address. Every macro input is an AND-OR over the ports. Address and write data
are taken from the first port that uses the macro, the only port that can be granted
it, so these wide selects do not depend on the grants. Chip enable and write enable
take the grants. An assertion compares the bank and parity with ``row_bank`` and
``row_word`` of ``cdfa_pkg``.

Latency
~~~~~~~

The macro pins are driven in the grant cycle, the macro returns the word in the next
cycle, and the store registers it at the end of that cycle. ``rsp_data`` therefore
holds the data from the second cycle after the grant, and keeps it until the port's
next read returns. ``rsp_valid`` is high for exactly that second cycle. A wide read of
one half leaves the other half of ``rsp_data`` undefined. A narrow port returns zero in
bits 255:128. A write returns no response. A read and a write of different halves of
one row in the same cycle are independent, because the halves lie in different macros.

Initialization
~~~~~~~~~~~~~~

While ``init_valid`` is high every macro writes zero at ``init_word`` and no port is
granted, so rows 3w, 3w + 1 and 3w + 2 become zero for word w. The 256 words take 256
cycles. Requests stay pending across an initialization and are granted afterwards.

Memory model
~~~~~~~~~~~~

The unit testbenches use a behavioural model of the macro with the kit's module name
and pins. Unlike the kit's model, a write stores the new word instead of its OR with the
old word, and a cycle without ``ce_in`` makes ``rd_out`` unknown, so that logic that
relies on read data held past its cycle fails in four-state simulation.
