// Patch logic of the revision 3 ECO for one window: the newest key seen and the resynchronization target.
module newest_key_patch (
  input  logic [1:0][9:0] key_n,           // c1_key of the window's two ingress ports, from QN
  input  logic [1:0]      valid_n,         // c1_valid of the same ports, from QN
  input  logic            restart_n,       // register block restart, from QN
  input  logic            head_valid_n,    // window head_valid, from QN
  input  logic [9:0]      last_key_n,      // window last_key, from QN
  input  logic [9:0]      held_key,        // released last_key input: an access's newer key, else last_key
  output logic [9:0]      newest_seen,     // replaces held_key at the resynchronization adder
  output logic [9:0]      newest_seen_n,   // replaces the complement of held_key there
  output logic [9:0]      last_key_next    // new last_key input
);

  logic [1:0][9:0] key;
  logic [9:0]      last_key;
  logic [1:0]      active;
  logic [9:0]      pair_distance;

  assign key[0] = ~key_n[0];
  assign key[1] = ~key_n[1];
  assign last_key = ~last_key_n;
  assign active = ~valid_n & {2{restart_n}};
  assign pair_distance = key[1] - key[0];

  // NEWEST KEY SEEN
  // As in the fixed window RTL: a key 1 to 511 ahead of last_key replaces it,
  // and of two such keys their own distance picks the newer.
  logic [1:0][9:0] seen_distance;
  logic [1:0]      seen_ahead;
  logic            seen_pipe1;
  logic [9:0]      ahead_key;

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_seen
    assign seen_distance[pipe] = key[pipe] - last_key;
    assign seen_ahead[pipe] = active[pipe] && seen_distance[pipe] != '0 && !seen_distance[pipe][9];
  end

  assign seen_pipe1 = seen_ahead[1] && (!seen_ahead[0] || !pair_distance[9]);
  assign ahead_key = seen_pipe1 ? key[1] : key[0];
  assign newest_seen = |seen_ahead ? ahead_key : last_key;
  assign newest_seen_n = ~newest_seen;

  // Without a head the released input stands, which loads the newer key of an access.
  assign last_key_next = head_valid_n ? held_key : newest_seen;

endmodule
