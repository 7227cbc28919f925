  // The instance named by +stuck_sram=PATH reads +stuck_value at bit
  // +stuck_bit of word +stuck_address, whatever was written there. PATH is
  // matched against the end of the instance's own path, with the escapes of
  // the netlist's names taken out.
  function automatic bit stuck_bit_here(input string path, output int address, output int position,
                                        output bit value, input int words, input int width);
    string wanted;
    string own;
    int    stuck_level;

    address = 0;
    position = 0;
    value = 1'b0;
    if (!$value$plusargs("stuck_sram=%s", wanted)) begin
      return 1'b0;
    end
    own = "";
    foreach (path[i]) begin
      if (path[i] != "\\" && path[i] != " ") begin
        own = {own, path[i]};
      end
    end
    if (own.len() < wanted.len() || own.substr(own.len() - wanted.len(), own.len() - 1) != wanted) begin
      return 1'b0;
    end
    if (own.len() > wanted.len() && own[own.len() - wanted.len() - 1] != ".") begin
      return 1'b0;
    end
    void'($value$plusargs("stuck_address=%d", address));
    void'($value$plusargs("stuck_bit=%d", position));
    stuck_level = 0;
    void'($value$plusargs("stuck_value=%d", stuck_level));
    value = stuck_level[0];
    if (address < 0 || address >= words || position < 0 || position >= width) begin
      $fatal(1, "stuck bit %0d of word %0d lies outside %s", position, address, own);
    end
    $display("note: %s reads %b at bit %0d of word %0d", own, value, position, address);
    return 1'b1;
  endfunction
