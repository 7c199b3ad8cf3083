// Hold entries and one's-complement arithmetic shared by the header path units.
package header_pkg;

  // UPSTREAM HOLD ENTRY
  // Only what the output rebuilds is held. Fields that the checks fixed (version, IHL, MF,
  // offset) are constants at the output, the held IPv4 checksum is final, and the held L4
  // delta lacks only the public port of the lookup result.
  typedef struct packed {
    logic [15:0] id;
    logic [7:0]  tos;
    logic [15:0] total_length;
    logic [15:0] ident;
    logic        flag_reserved;
    logic        flag_df;
    logic [7:0]  ttl;              // decremented
    logic        udp;
    logic [2:0]  pub_index;
    logic [31:0] destination;
    logic [15:0] destination_port;
  } us_fields_t;

  // The parser pushes both sums in carry-save form, and the hold adds them up on the way in.
  typedef struct packed {
    us_fields_t  fields;
    logic [31:0] checksum_terms;   // {sum, carry}, not yet inverted
    logic [31:0] l4_terms;         // {sum, carry}
  } us_entry_t;

  typedef struct packed {
    us_fields_t  fields;
    logic [15:0] checksum;         // for the public source and the new TTL
    logic [15:0] l4_partial;       // L4 delta before the public port is added
  } us_held_t;

  // DOWNSTREAM HOLD ENTRY
  typedef struct packed {
    logic [15:0]  id;
    logic [159:0] header;
    logic [15:0]  source_port;
    logic [15:0]  destination_port;
    logic [15:0]  ip_sum;         // IPv4 checksum terms that the rewrite keeps
    logic [15:0]  l4_sum;         // L4 delta terms that the rewrite keeps
    logic [3:0]   reason;         // punt reason found at parse, 0 if none
    logic [2:0]   addr;           // public address index
    logic [9:0]   slot;           // destination port minus port base
    logic         need_frag;
    logic [12:0]  frag_unit;      // fragment size in 8-byte units
  } ds_entry_t;

  // ONE'S-COMPLEMENT CARRY-SAVE ADDER
  // The carry out of bit 15 has weight 2^16, which is 1 modulo 0xFFFF, so it wraps to bit 0.
  // Returns {sum, carry}.
  function automatic logic [31:0] ones_csa(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] carry;
    sum   = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {sum, carry[14:0], carry[15]};
  endfunction

  // ONE'S-COMPLEMENT ADDER
  // Sklansky prefix adder whose carry out re-enters at bit 0. The result is 0 only when both
  // inputs are 0, and 0xFFFF for any other multiple of 0xFFFF, as repeated folding gives.
  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] generate_bits;
    logic [15:0] propagate_bits;
    logic [15:0] group_generate;
    logic [15:0] group_propagate;
    logic [15:0] next_generate;
    logic [15:0] next_propagate;
    logic [15:0] carry;
    logic        carry_out;
    logic [3:0]  low;
    generate_bits   = a & b;
    propagate_bits  = a ^ b;
    group_generate  = generate_bits;
    group_propagate = propagate_bits;
    for (int level = 0; level < 4; level++) begin
      next_generate  = group_generate;
      next_propagate = group_propagate;
      for (int i = 0; i < 16; i++) begin
        if (((i >> level) & 1) == 1) begin
          low               = 4'(((i >> (level + 1)) << (level + 1)) + (1 << level) - 1);
          next_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[low]);
          next_propagate[i] = group_propagate[i] & group_propagate[low];
        end
      end
      group_generate  = next_generate;
      group_propagate = next_propagate;
    end
    carry_out = group_generate[15];
    carry[0]  = carry_out;
    for (int i = 1; i < 16; i++) begin
      carry[i] = group_generate[i-1] | (group_propagate[i-1] & carry_out);
    end
    return propagate_bits ^ carry;
  endfunction

  // RESTORING DIVISION STEP
  // Returns {quotient bit, remainder}. The remainder is below 2^13, so a divisor with any bit
  // above bit 12 never fits.
  function automatic logic [13:0] divide_step(input logic [12:0] remainder, input logic [18:0] divisor);
    if (divisor[18:13] == 6'd0 && remainder >= divisor[12:0]) begin
      return {1'b1, remainder - divisor[12:0]};
    end
    return {1'b0, remainder};
  endfunction

endpackage
