Engine memory clock pins
========================

The first engine tree was built with the clock pins of the eight memories
taken off ``clk`` and hung on the register tree afterwards, each through a leaf
buffer of its own beside the nearest register leaf. The memories then arrived
late, because the leaves near the east column stand far from the memory pins.
The token buffer in the north-east corner was 51.6 um from the nearest leaf.

.. code-block:: text

   attached u_token_buffer.g_buffer\[1\].u_memory.u_macro to clknet_3_1__f_clk beside clkbuf_leaf_15_clk, 51.6 um from its pins
      95.7         network latency u_match.u_lookahead.g_slot[7].stored[9]$_DFF_P_/CLK
             289.3 network latency u_token_buffer.g_buffer[1].u_memory.u_macro/rclk
   [INFO RSZ-0032] Inserted 1674 hold buffers.

Placing the new buffer at the memory pins and feeding it from the nearest
feeding net did better (250 ps), but still left the memories about 35 ps behind
the registers. With the memories left on ``clk``, the tree builder gave every
memory clock pin a leaf buffer of its own inside the balanced register tree,
and the memories arrived within the registers' spread. The stage now keeps the
memories on the tree.

.. list-table:: Figures at the clock tree stage, placement estimates, SS
   :header-rows: 1

   * - Memory clock pins
     - Registers (ps)
     - Latest memory (ps)
     - Hold buffers
     - Setup WNS (ps)
   * - taken off, hung on the nearest leaf
     - 172 to 218
     - 289
     - 1,674
     - +23
   * - taken off, buffer at the pins
     - 172 to 218
     - 250
     - 1,130
     - +152
   * - left on the tree
     - 165 to 218
     - within the registers
     - 702
     - +161

The figures were taken with a hold margin of 5 ps and did not change the
routing layers. The trunk rule and the skew bound were the same in all three.
