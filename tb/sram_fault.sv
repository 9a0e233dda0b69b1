// Bound into every 256x64 store SRAM model: +faulty_sram=PATH turns on the model's stuck bit in
// the instance PATH alone
module sram_fault;

  string name;
  string target;

  // After time zero, where the model sets its own switch from +sram_fault
  initial begin
    name = $sformatf("%m");
    // The model's own path, without this instance's name
    for (int i = name.len() - 1; i > 0; i--) begin
      if (name[i] == ".") begin
        name = name.substr(0, i - 1);
        break;
      end
    end
    #1;
    if ($value$plusargs("faulty_sram=%s", target) && name == target) begin
      fakeram_256x64.fault = 1'b1;
      $display("fault: bit 0 of word 5 stuck at 0 in %s", name);
    end
  end

endmodule
