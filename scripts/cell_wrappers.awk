# Cell name wrappers

# Map each RVT model of the kit onto LVT and SLVT names, which the kit has no
# models of
function flush_module(   flavor, i, n, ports, line) {
  if (name == "") return
  for (flavor = 1; flavor <= 2; flavor++) {
    printf "module %s%s%s;\n", base, (flavor == 1 ? "_L" : "_SL"), port_list
    for (i = 1; i <= ndecl; i++) print decl[i]
    n = split(port_names, ports, /[ ,]+/)
    line = ""
    for (i = 1; i <= n; i++) {
      if (ports[i] == "") continue
      line = line (line == "" ? "" : ", ") "." ports[i] "(" ports[i] ")"
    }
    printf "  %s u_cell (%s);\nendmodule\n\n", name, line
  }
  name = ""
}
/^module / {
  flush_module()
  name = $2
  sub(/[ (;].*/, "", name)
  base = name
  sub(/_R$/, "", base)
  port_list = $0
  sub(/^module [^ (;]*/, "", port_list)
  sub(/;.*/, "", port_list)
  port_names = port_list
  gsub(/[()]/, "", port_names)
  ndecl = 0
  next
}
name != "" && /^[ \t]*(input|output)/ { decl[++ndecl] = $0; next }
/^endmodule/ { flush_module() }
