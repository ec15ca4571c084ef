package exi_fault_pkg;

  // set by the testbench; a model is selected when every token of target
  // appears in its instance path (see the MBIST section of the microarchitecture)
  bit    enable = 1'b0;
  string target = "";
  int    word = -1;
  int    bit_index = 0;
  bit    value = 1'b0;

  function automatic bit is_alnum(byte c);
    return (c >= "0" && c <= "9") || (c >= "a" && c <= "z") || (c >= "A" && c <= "Z");
  endfunction

  // instance path without escapes and spaces
  function automatic string clean_path(string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        result = {result, string'(path[i])};
      end
    end
    return result;
  endfunction

  // token found in path and not followed by a letter or digit
  function automatic bit has_token(string path, string token);
    int last;
    last = path.len() - token.len();
    for (int i = 0; i <= last; i++) begin
      if (path.substr(i, i + token.len() - 1) == token) begin
        if (i + token.len() == path.len()) begin
          return 1'b1;
        end
        if (!is_alnum(path[i + token.len()])) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic bit selected(string path);
    string token;
    bit any;
    token = "";
    any = 1'b0;
    for (int i = 0; i <= target.len(); i++) begin
      if (i == target.len() || target[i] == " ") begin
        if (token.len() > 0) begin
          if (!has_token(path, token)) begin
            return 1'b0;
          end
          any = 1'b1;
        end
        token = "";
      end else begin
        token = {token, string'(target[i])};
      end
    end
    return any;
  endfunction

  // true when this read must see the stuck bit
  function automatic bit hits(string path, int address, int width);
    if (!enable) begin
      return 1'b0;
    end
    if (word >= 0 && word != address) begin
      return 1'b0;
    end
    if (bit_index < 0 || bit_index >= width) begin
      return 1'b0;
    end
    return selected(path);
  endfunction

endpackage
