#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <vpi_user.h>

/* $adp_snapshot("label", scope) appends every net and variable under scope
   to the file of +snapshot=<path>. deeper arrays are memories and are only
   named. */
#define SMALL_ARRAY 64

static FILE *out;

static void write_value(vpiHandle object, const char *name)
{
  s_vpi_value value;

  value.format = vpiBinStrVal;
  vpi_get_value(object, &value);
  fprintf(out, "%s %s\n", name, value.value.str);
}

static void write_array(vpiHandle array)
{
  const char *name = vpi_get_str(vpiFullName, array);
  int size = vpi_get(vpiSize, array);
  vpiHandle words, word;

  if (size > SMALL_ARRAY) {
    fprintf(out, "# memory %s %d\n", name, size);
    return;
  }
  words = vpi_iterate(vpiMemoryWord, array);
  if (!words)
    words = vpi_iterate(vpiReg, array);
  if (!words) {
    fprintf(out, "# unread %s\n", name);
    return;
  }
  while ((word = vpi_scan(words)))
    write_value(word, vpi_get_str(vpiFullName, word));
}

static void write_objects(vpiHandle scope, int type)
{
  vpiHandle objects = vpi_iterate(type, scope), object;

  if (!objects)
    return;
  while ((object = vpi_scan(objects))) {
    if (type == vpiRegArray || type == vpiNetArray || type == vpiMemory)
      write_array(object);
    else
      write_value(object, vpi_get_str(vpiFullName, object));
  }
}

static void write_scope(vpiHandle scope)
{
  static const int types[] = {vpiNet, vpiReg, vpiNetArray, vpiRegArray, vpiMemory};
  vpiHandle children, child;
  unsigned i;

  fprintf(out, "# scope %s\n", vpi_get_str(vpiFullName, scope));
  for (i = 0; i < sizeof types / sizeof types[0]; i++)
    write_objects(scope, types[i]);

  children = vpi_iterate(vpiInternalScope, scope);
  if (!children)
    return;
  while ((child = vpi_scan(children))) {
    int type = vpi_get(vpiType, child);
    if (type == vpiModule || type == vpiGenScope || type == vpiNamedBegin || type == vpiNamedFork)
      write_scope(child);
  }
}

static PLI_INT32 snapshot_call(PLI_BYTE8 *unused)
{
  vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
  vpiHandle arguments = vpi_iterate(vpiArgument, call);
  vpiHandle label_argument, scope;
  s_vpi_value label;
  s_vpi_time now;
  s_vpi_vlog_info info;
  (void)unused;

  label_argument = arguments ? vpi_scan(arguments) : NULL;
  scope = label_argument ? vpi_scan(arguments) : NULL;
  if (!scope) {
    vpi_printf("ERROR $adp_snapshot needs a label and a scope\n");
    vpi_control(vpiFinish, 1);
    return 0;
  }
  vpi_free_object(arguments);

  if (!out) {
    const char *path = NULL;
    int i;
    vpi_get_vlog_info(&info);
    for (i = 0; i < info.argc; i++)
      if (strncmp(info.argv[i], "+snapshot=", 10) == 0)
        path = info.argv[i] + 10;
    out = path ? fopen(path, "w") : NULL;
    if (!out) {
      vpi_printf("ERROR $adp_snapshot cannot open the file of +snapshot=\n");
      vpi_control(vpiFinish, 1);
      return 0;
    }
  }

  label.format = vpiStringVal;
  vpi_get_value(label_argument, &label);
  now.type = vpiSimTime;
  vpi_get_time(NULL, &now);
  fprintf(out, "@ %s %llu\n", label.value.str,
          ((unsigned long long)now.high << 32) | now.low);
  write_scope(scope);
  fprintf(out, "@ end\n");
  fflush(out);
  return 0;
}

static void register_snapshot(void)
{
  s_vpi_systf_data task;

  memset(&task, 0, sizeof task);
  task.type = vpiSysTask;
  task.tfname = "$adp_snapshot";
  task.calltf = snapshot_call;
  vpi_register_systf(&task);
}

void (*vlog_startup_routines[])(void) = {register_snapshot, 0};
