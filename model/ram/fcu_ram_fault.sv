// Single-bit fault injection hook for the state memory model.
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDSIGNAL */
package fcu_ram_fault;
  bit          armed     = 0;
  int unsigned address   = 0;               // only bits [5:0] are compared
  int unsigned bit_index = 0;
endpackage
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on PROCASSINIT */
