module exi_hash
  import exi_pkg::hash_t;
(
  input  logic        clk,
  input  logic [31:0] key,
  input  logic [63:0] seed,
  output hash_t       hash
);

  function automatic logic [3:0] substitute(input logic [3:0] nibble);
    case (nibble)
      4'h0: substitute = 4'hc;
      4'h1: substitute = 4'h5;
      4'h2: substitute = 4'h6;
      4'h3: substitute = 4'hb;
      4'h4: substitute = 4'h9;
      4'h5: substitute = 4'h0;
      4'h6: substitute = 4'ha;
      4'h7: substitute = 4'hd;
      4'h8: substitute = 4'h3;
      4'h9: substitute = 4'he;
      4'ha: substitute = 4'hf;
      4'hb: substitute = 4'h8;
      4'hc: substitute = 4'h4;
      4'hd: substitute = 4'h7;
      4'he: substitute = 4'h1;
      default: substitute = 4'h2;
    endcase
  endfunction

  function automatic logic [15:0] substitute_word(input logic [15:0] word);
    substitute_word = {substitute(word[15:12]), substitute(word[11:8]), substitute(word[7:4]), substitute(word[3:0])};
  endfunction

  function automatic logic [15:0] diffuse(input logic [15:0] word);
    diffuse = word ^ {word[10:0], word[15:11]} ^ {word[6:0], word[15:7]};
  endfunction

  function automatic logic [15:0] round_function(input logic [15:0] word, input logic [15:0] key_a, input logic [15:0] key_b);
    round_function = substitute_word(diffuse(substitute_word(word ^ key_a)) ^ key_b);
  endfunction

  logic [15:0] left1;
  logic [15:0] right1;
  logic [15:0] right2;

  // round one
  always_ff @(posedge clk) begin
    left1 <= key[15:0];
    right1 <= key[31:16] ^ round_function(key[15:0], seed[15:0], seed[31:16]);
  end

  // round two
  assign right2 = left1 ^ round_function(right1, seed[47:32], seed[63:48]);

  always_ff @(posedge clk) begin
    hash.lane <= right2[15:14];
    hash.row <= right2[13:6];
    hash.tag <= {right2[5:0], right1};
  end

endmodule
