// Read-data fault that the testbench places on one macro model at a time.
package pimc_fault_pkg;

  string fault_instance = "";                    // part of the macro's instance path, empty for none
  int fault_bit = 0;
  bit fault_value = 0;
  int fault_change = 0;                          // raised on every change, so a model looks up its fault once

  function automatic bit fault_here(string path);
    int length;
    length = fault_instance.len();
    if (length == 0)
      return 0;
    for (int i = 0; i + length <= path.len(); i++)
      if (path.substr(i, i + length - 1) == fault_instance)
        return 1;
    return 0;
  endfunction

endpackage
