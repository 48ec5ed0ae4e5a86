{
  "top": "reset_domains_bad",
  "files": ["../../../rtl/reset_sync.sv", "reset_domains_bad.sv"]
}
